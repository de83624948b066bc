# ============================================================================
# route_eco.tcl : repair of the routed level on its own extraction
# ============================================================================

# The repairs before routing see estimated wires without coupling, which are
# light on the long nets. This stage extracts the routed level as sign-off
# does, repairs what that shows, and routes the changed nets again.

source $::env(PROJECT_ROOT)/flow/lib/procs.tcl
if {![namespace exists ::clock_arrival]} {
  source /opt/signoff/sdc.tcl
}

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

# The hold margin of the repair below is 0.05 ns, or ECO_HOLD_MARGIN where
# the level's settings give one (the unit's, config.mk)
set ::eco_hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0.05}]

global_route -start_incremental

# Limits with a small margin for the corners' spread, then setup at the slow
# corner and hold at both. Hold repair keeps 0.3 ns of setup on the paths
# that it delays, because their nets are routed again after this stage. In
# Run 20 a 0.83 ns delay cell on the decode of pix_valid, placed for a scan
# hold, took 12 configuration snapshot endpoints to -0.231 ns at sign-off.
repair_design -slew_margin 20 -cap_margin 10 -verbose
repair_timing -setup -setup_margin 0.05 -skip_last_gasp -verbose
repair_timing -hold -hold_margin $::eco_hold_margin -setup_margin 0.3 -verbose

# ----------------------------------------------------------------------------
# Input hold against the fast corner's own reference
# ----------------------------------------------------------------------------

# The ports' delays count from one register near the mean clock arrival at
# both corners. Sign-off loads one corner at a time and takes the register
# nearest that corner's mean, which at the fast corner can arrive earlier, so
# an input's hold is that much worse there (0.24 ns in Run 14). Each input
# whose fast hold slack falls short against that register gets cells behind
# its port, where its setup slack allows: the long delay cell where more than
# 0.07 ns is missing and setup has room for it, else a small buffer. The
# slacks are measured again after each cell.
set source [open $::env(RESULTS_DIR)/5_1_grt.sdc]
set sdc_text [read $source]
close $source
if {![regexp {set_input_delay[^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $sdc_text -> reference]} {
  utl::error FLW 920 "no input delay with a reference pin in 5_1_grt.sdc"
}

sta::worst_slack_cmd max
lassign [::clock_arrival::measure clk] name pins means
set fast_mean [dict get $means fast]
set nearest ""
dict for {pin corners} $pins {
  set offset [expr {abs([dict get $corners fast] - $fast_mean)}]
  if {$nearest eq "" || $offset < [lindex $nearest 0]} {
    set nearest [list $offset [dict get $corners fast]]
  }
}
set reference_fast [dict get [::clock_arrival::at_vertex [lindex [[get_pins $reference] vertices] 0] rise] clk fast]
set shift [expr {($reference_fast - [lindex $nearest 1]) * 1e9}]
puts [format "Input reference %s is %.3f ns after the register nearest the fast mean" $reference $shift]

proc ::eco_port_slack {port path_delay corner} {
  sta::redirect_string_begin
  report_checks -from $port -path_delay $path_delay -corner $corner -format end -digits 4
  set text [sta::redirect_string_end]
  if {[regexp {(-?\d+\.\d+) \((?:MET|VIOLATED)\)} $text -> slack]} {
    return $slack
  }
  return ""
}

set port_margin 0.05
set setup_floor 0.15
set delayed     0
foreach port [all_inputs -no_clocks] {
  set name  [get_full_name $port]
  set bterm [[ord::get_db_block] findBTerm $name]
  set box   [$bterm getBBox]
  set location [list [dbu_to_microns [$box xMin]] [expr {[dbu_to_microns [$box yMax]] + 5.0}]]
  for {set cells 0} {$cells < 4} {incr cells} {
    set hold [::eco_port_slack $port min fast]
    if {$hold eq ""} break
    set need [expr {$shift + $port_margin - $hold}]
    if {$need <= 0} break
    set setup [::eco_port_slack $port max slow]
    set cell  sg13g2_buf_1
    set cost  0.10
    if {$need > 0.07 && ($setup eq "" || $setup - 0.60 >= $setup_floor)} {
      set cell sg13g2_dlygate4sd3_1
      set cost 0.60
    }
    if {$setup ne "" && $setup - $cost < $setup_floor} {
      puts [format "Input %s: %.3f ns of hold missing at fast, setup %.3f ns leaves no room" \
        $name $need $setup]
      break
    }
    insert_buffer -buffer_cell $cell -net [[$bterm getNet] getName] -location $location \
      -buffer_name port_hold$delayed -net_name port_hold_net$delayed
    incr delayed
    puts [format "Input %s: %.3f ns of hold missing at fast, %s added" $name $need $cell]
  }
}
puts "Input hold: $delayed delay cells"

# ----------------------------------------------------------------------------
# SRAM input slew
# ----------------------------------------------------------------------------

# The SRAM's inputs allow 0.595 ns at the slow corner, and every wire is
# routed again after this stage, so a pin's slew moves by a few percent. The
# driver of each SRAM input above a share of its limit is sized up a step, at
# most twice: above 85% on the extraction here (Run 15: A_DIN[62] at
# 0.615 ns behind a buf_2), and below, on a net that the repairs created,
# above 55% on its global route, which leaves out coupling as the flow's 45%
# slew margin allows for.
set ::sram_limit 0.5952
proc ::eco_size_sram_drivers {share new_only} {
  set sized 0
  set srams [get_cells -quiet -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist" *]
  set pins  [expr {[llength $srams] ? [get_pins -of_objects $srams -filter "direction == input"] : {}}]
  foreach pin $pins {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    if {$new_only && [dict exists $::eco_before [get_full_name $net]]} continue
    for {set step 0} {$step < 2} {incr step} {
      if {[get_property $pin slew_max] < $share * $::sram_limit} break
      set driver ""
      foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
        if {[get_property $other direction] eq "output"} {
          set driver $other
        }
      }
      if {$driver eq ""} break
      set inst   [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $driver]]]
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*)_(\d+)$} $master -> family drive]} break
      set stronger [[ord::get_db] findMaster ${family}_[expr {2 * $drive}]]
      if {$stronger eq "NULL"} break
      $inst swapMaster $stronger
      incr sized
      puts "SRAM input [get_full_name $pin]: [$inst getName] $master sized to [$stronger getName]"
    }
  }
  return $sized
}
puts "SRAM input slew: [::eco_size_sram_drivers 0.85 0] drivers sized up"

# ----------------------------------------------------------------------------
# Signal drivers with little slew margin
# ----------------------------------------------------------------------------

# This stage routes every net again, and the antenna repair that follows can
# lengthen a long net by half, which its driver's estimate here does not see.
# Each signal driver over 0.6 ns of slew, against the flow's 1.0 ns limit, is
# sized up a step, at most twice (Run 20: a fan-out buf_1 of window_mask
# drove 0.21 pF at 1.36 ns after routing and left two kernel-sum endpoints at
# -0.116 ns).
proc ::eco_size_drivers {new_only} {
  set sized 0
  foreach pin [get_pins -of_objects [get_cells *] -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} continue
    set db_net [sta::sta_to_db_net $net]
    if {$db_net eq "NULL" || $db_net eq "" || [$db_net getSigType] ne "SIGNAL"} continue
    if {$new_only && [dict exists $::eco_before [$db_net getName]]} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst eq "NULL" || $inst eq "" || [[$inst getMaster] isBlock]} continue
    for {set step 0} {$step < 2} {incr step} {
      if {[get_property $pin slew_max] < 0.6} break
      set master [[$inst getMaster] getName]
      if {![regexp {^(sg13g2_[a-z0-9]+)_(\d+)$} $master -> family drive]} break
      set stronger [[ord::get_db] findMaster ${family}_[expr {2 * $drive}]]
      if {$stronger eq "NULL"} break
      $inst swapMaster $stronger
      incr sized
      puts "Driver [get_full_name $pin]: $master sized to [$stronger getName]"
    }
  }
  return $sized
}

puts "Signal drivers over the slew margin: [::eco_size_drivers 0] sized up"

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

global_route -end_incremental

# ----------------------------------------------------------------------------
# Drivers of the nets that the repairs created
# ----------------------------------------------------------------------------

# A net that the repairs above created has no extraction, so its driver was
# chosen and judged without wire (EST-0027). Once it is routed globally, its
# driver is judged again on that route (Run 21: repair_design put a fan-out
# buf_1 of window_mask on a 600 um net, which reached 1.56 ns and left a
# kernel-sum endpoint at -0.019 ns). So is the driver of each SRAM input on
# such a net, against the pin's own limit (Run 24: a buf_2 from
# repair_design drove hist0's and hist1's A_BIST_MEN over 900 um of wire
# and reached 0.635 ns at sign-off, against 0.595 ns).
estimate_parasitics -global_routing
global_route -start_incremental
puts "Drivers of new nets over the slew margin: [::eco_size_drivers 1] sized up"
puts "SRAM inputs on new nets: [::eco_size_sram_drivers 0.55 1] drivers sized up"
detailed_placement
check_placement
global_connect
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
