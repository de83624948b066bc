# ============================================================================
# blackbox.tcl : lane instances without parameters in the unit netlist
# ============================================================================

# The black box keeps the lane's parameters on each instance, which the
# netlist readers downstream reject. The hardened lane has them built in.
foreach parameter {KERNEL_WIDTH SUM_WIDTH TAG_WIDTH} {
  setparam -unset $parameter t:dru_lane
}
