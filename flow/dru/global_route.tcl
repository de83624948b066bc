# ============================================================================
# global_route.tcl : unit routing layers and antenna diodes at the lanes
# ============================================================================

source $::env(PROJECT_ROOT)/flow/lib/procs.tcl
source $::env(PROJECT_ROOT)/flow/lib/route_layers.tcl
source $::env(PROJECT_ROOT)/flow/dru/setup.tcl

# ----------------------------------------------------------------------------
# Antenna diodes at the lanes
# ----------------------------------------------------------------------------

# The lane's abstract carries no antenna values, so check_antennas passes
# nets that break the rule inside the lane. A diode is placed beside each
# lane input, and beside each gate that a lane output drives, within the
# core and below the top of the logic strip.
source $::env(PROJECT_ROOT)/flow/lib/block_diodes.tcl
set core [[ord::get_db_block] getCoreArea]
::add_block_diodes $::plan::macro_master lane_diode \
  [list [$core xMin] [$core yMin] [$core xMax] [microns_to_dbu [lindex $::plan::strip 3]]]

global_connect
detailed_placement
check_placement
