# ============================================================================
# flip_macro.tcl : placed database copy with one macro mirrored
# ============================================================================

read_db $::env(CHECK_DB)
source $::env(PROJECT_ROOT)/flow/lib/procs.tcl
source $::env(PROJECT_ROOT)/flow/$::env(CHECK_LEVEL)/setup.tcl

set inst   [find_block $::env(FLIP_WRAPPER) $::plan::macro_master]
set box    [$inst getBBox]
set orient [expr {[$inst getOrient] eq "MX" ? "R0" : "MX"}]

# Mirror in place: the lower left corner is kept
place_block $inst [dbu_to_microns [$box xMin]] [dbu_to_microns [$box yMin]] $orient
puts "[$inst getName] mirrored to $orient"

write_db $::env(FLIPPED_DB)
