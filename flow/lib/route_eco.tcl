# ============================================================================
# route_eco.tcl : repair of the routed level on its own extraction
# ============================================================================

# The repairs before routing see estimated wires without coupling, which are
# light on the long nets. This stage extracts the routed level as sign-off
# does, repairs what that shows, and routes the changed nets again.

set eco_dir $::env(OBJECTS_DIR)
set ::eco_corners {slow fast}
set ::eco_scale   {slow 1.12 fast 0.88}

# ----------------------------------------------------------------------------
# Extraction of each corner
# ----------------------------------------------------------------------------

# OpenRCX writes the nominal rules' values, and sign-off scales every
# capacitance by the corner through the SPEF unit, so the copies do the same
proc ::eco_read_parasitics {tag} {
  set nominal $::env(OBJECTS_DIR)/route_eco_$tag.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $nominal
  set source [open $nominal]
  set text [read $source]
  close $source
  foreach corner $::eco_corners {
    set scaled $::env(OBJECTS_DIR)/route_eco_${tag}_$corner.spef
    set target [open $scaled w]
    puts -nonewline $target [regsub -line {^\*C_UNIT 1 PF$} $text \
      "*C_UNIT [dict get $::eco_scale $corner] PF"]
    close $target
    read_spef -corner $corner $scaled
  }
}

proc ::eco_summary {tag} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set tns   [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set slew  [sta::max_slew_violation_count]
  set cap   [sta::max_capacitance_violation_count]
  puts [format "ECO %-6s setup %8.3f ns  TNS %9.3f ns  hold %8.3f ns  slew %4d  capacitance %4d" \
    $tag $setup $tns $hold $slew $cap]
}

set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
::eco_read_parasitics before
::eco_summary before
report_checks -path_delay max -group_path_count 5 -format end -digits 3
report_checks -path_delay min -group_path_count 5 -format end -digits 3

# ----------------------------------------------------------------------------
# Connections before the repair
# ----------------------------------------------------------------------------

# A net has changed when its pins changed, or a cell on it was resized or
# moved
proc ::eco_net_key {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]"
  }
  return [lsort $pins]
}

proc ::eco_signal_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[$net isSpecial]} continue
    lappend nets $net
  }
  return $nets
}

set ::eco_before [dict create]
foreach net [::eco_signal_nets] {
  dict set ::eco_before [$net getName] [::eco_net_key $net]
}

# ----------------------------------------------------------------------------
# Repair on the extraction
# ----------------------------------------------------------------------------

global_route -start_incremental

# Limits with a small margin for the corners' spread, then setup at the slow
# corner and hold at both
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -setup -setup_margin 0.05 -skip_last_gasp -verbose
repair_timing -hold -hold_margin 0.05 -verbose

detailed_placement
check_placement
global_connect

set changed 0
foreach net [::eco_signal_nets] {
  set name [$net getName]
  if {![dict exists $::eco_before $name] || [dict get $::eco_before $name] ne [::eco_net_key $net]} {
    incr changed
  }
}
puts "ECO nets changed: $changed"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# The router stops on a diagonal segment (DRT-1010) where it reads back its
# own wires at an off-grid port or macro pin, so every signal and clock wire
# is routed again on the updated guides. The global route keeps the guides
# of the nets that did not change.
foreach net [::eco_signal_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    odb::dbWire_destroy $wire
  }
}

# ----------------------------------------------------------------------------
# Detailed routing and antenna repair
# ----------------------------------------------------------------------------

set eco_route_args [list -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1]
detailed_route {*}$eco_route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$eco_route_args
}

# The result is read at the final report. An extraction here would drop the
# router's patches from the database that this stage writes.
