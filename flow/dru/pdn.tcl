# ============================================================================
# pdn.tcl : unit power grid
# ============================================================================

source $::env(PROJECT_ROOT)/flow/dru/setup.tcl

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Strip and unit: Metal1 rails, TopMetal1 straps in the strip, TopMetal2
# straps over the whole unit as its supply pins
# ----------------------------------------------------------------------------

# TopMetal2 takes 10% of the area per net, twice the 5% that holds the
# 1.5% drop with the unit fed at the strap ends
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.00 -spacing 16.00 -pitch 40.00 \
  -offset 20.00
add_pdn_stripe -grid core -layer TopMetal2 -width 8.00 -spacing 32.00 -pitch 80.00 \
  -offset 20.00 -extend_to_boundary

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Lanes: their TopMetal1 supply pins join the TopMetal2 straps
# ----------------------------------------------------------------------------

define_pdn_grid -name lanes -macro -cells $::plan::macro_master -grid_over_boundary
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}
