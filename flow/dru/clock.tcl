# ============================================================================
# clock.tcl : unit repair after the clock tree
# ============================================================================

# The tree is balanced against the lanes' clock latency from their views.
# Port budgets count from the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement

lassign [::clock_arrival::measure clk] name pins means
dict for {corner mean} $means {
  puts [format "Register tree mean latency at %s: %.3f ns" $corner [expr {$mean * 1e9}]]
}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

repair_timing_helper
detailed_placement
check_placement
global_connect

report_worst_slack -max
report_worst_slack -min
