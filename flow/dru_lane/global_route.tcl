# ============================================================================
# global_route.tcl : lane routing layers and antenna diodes at the SRAMs
# ============================================================================

source $::env(PROJECT_ROOT)/flow/lib/route_layers.tcl

# ----------------------------------------------------------------------------
# Antenna diodes at the SRAMs
# ----------------------------------------------------------------------------

# The SRAM's LEF gives its gate area and partial metal area, but
# check_antennas leaves out the SRAM's own wire behind each pin, up to 41%
# of the limit, and the GDS then breaks the rule where repair_antennas
# passed the net. A diode is placed beside each SRAM input, and beside each
# gate that an SRAM output drives, within the core.
source $::env(PROJECT_ROOT)/flow/lib/block_diodes.tcl
set core [[ord::get_db_block] getCoreArea]
::add_block_diodes RM_IHPSG13_1P_512x64_c2_bm_bist sram_diode \
  [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

global_connect
detailed_placement
check_placement
