# ============================================================================
# pdn.tcl : lane partition power grid
# ============================================================================

source $::env(PROJECT_ROOT)/flow/dru_lane/setup.tcl

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cells: Metal1 rails, TopMetal1 straps as the lane's supply pins
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.00 -spacing 16.00 -pitch 40.00 \
  -offset 20.00 -extend_to_boundary

add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------------
# SRAMs: Metal5 straps across the Metal4 pins VDD!, VDDARRAY! and VSS!
# ----------------------------------------------------------------------------

define_pdn_grid -name sram -macro -cells $::plan::macro_master -grid_over_boundary

add_pdn_stripe -grid sram -layer Metal5 -width 2.00 -spacing 4.00 -pitch 12.00 -offset 3.00

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
