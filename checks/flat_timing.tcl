# ============================================================================
# flat_timing.tcl : flat STA of top and lanes, one mode and corner
# ============================================================================

set mode    $::env(FLAT_MODE)
set reports $::env(FLAT_REPORTS)
file mkdir $reports

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------

foreach liberty $::env(FLAT_LIBERTY) {
  read_liberty $liberty
}

read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design dru

set lanes [get_cells * -filter "ref_name == dru_lane"]
if {[llength $lanes] == 0} {
  error "no dru_lane instance in the top netlist"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# With the top's own SPEF the two levels come as one file, whose nets cross
# the lane pins. Without it only the lanes are annotated.
if {$::env(FLAT_SPEF) ne ""} {
  read_spef $::env(FLAT_SPEF)
} else {
  foreach lane $lanes {
    read_spef -path [get_full_name $lane] $::env(FLAT_LANE_SPEF)
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The lanes' BIST enable registers are found before the SDC is read, because
# the fan-out search stops at pins that case analysis has made constant
set bist_ports     [get_pins -of_objects $lanes -filter "name == bist_enable"]
set lane_registers [get_fanout -from $bist_ports -flat -endpoints_only]

# at_mean_arrival in the SDC propagates the clock once the tree is built
set ::clock_tree_built 1

sta::redirect_string_begin
set sdc_status [catch {read_sdc $::env(FLAT_SDC)} sdc_error]
set sdc_log [sta::redirect_string_end]
puts -nonewline $sdc_log
if {$sdc_status} {
  error "read_sdc: $sdc_error"
}
if {[regexp -line {^Warning.*$} $sdc_log warning]} {
  error "the SDC does not apply to the flat netlist: $warning"
}

set_propagated_clock [get_clocks clk]

# A load set by the SDC is timed wrongly until the SPEF is read again, and
# only the top's nets carry port loads
if {$::env(FLAT_SPEF) ne ""} {
  read_spef $::env(FLAT_SPEF)
}

# ----------------------------------------------------------------------------
# BIST enable path
# ----------------------------------------------------------------------------

# No constant is set on a BIST enable register or net in any mode: the
# controller's enable register, each lane's enable register and its collars'
# pin register toggle at every BIST_START and at the end of each test. The
# BIST group times the three hops of that path: the controller's register
# into each lane's enable register, that register into the collars' pin
# register (one per lane, since synthesis merges the five collars' copies),
# and the pin register into the enables of the lane's memory clock gates.
if {[llength $lane_registers] != [llength $lanes]} {
  error "bist_enable reaches [llength $lane_registers] registers in [llength $lanes] lanes"
}
set lane_enables [get_pins -of_objects [get_cells -of_objects $lane_registers] -filter "lib_pin_name == Q"]
if {[llength $lane_enables] != [llength $lanes]} {
  error "[llength $lane_enables] Q pins on the lanes' [llength $lanes] enable registers"
}

set pin_registers {}
foreach pin [get_fanout -from $lane_enables -flat -endpoints_only] {
  if {[get_property $pin lib_pin_name] eq "D"} {
    lappend pin_registers $pin
  }
}
if {[llength $pin_registers] != [llength $lanes]} {
  error "the lanes' enable registers reach [llength $pin_registers] D pins, expected one collar pin register in each of [llength $lanes] lanes"
}
set pin_outputs [get_pins -of_objects [get_cells -of_objects $pin_registers] -filter "lib_pin_name == Q"]
if {[llength $pin_outputs] != [llength $lanes]} {
  error "[llength $pin_outputs] Q pins on the lanes' [llength $lanes] collar pin registers"
}

set gate_enables {}
foreach pin [get_fanout -from $pin_outputs -flat -endpoints_only] {
  set cell [get_cells -of_objects $pin]
  if {[string match "sg13g2_*lgcp*" [get_property $cell ref_name]] && [get_property $pin lib_pin_name] eq "GATE"} {
    lappend gate_enables $pin
  }
}

# In shift the memory clock gates are closed: test_mode makes their enables
# constant, so the last hop has no path there. That is checked, not assumed.
if {$mode eq "shift"} {
  if {[llength $gate_enables]} {
    error "the collar pin registers reach [llength $gate_enables] clock gate enables in mode shift"
  }
  set closed {}
  foreach cell [get_cells -hierarchical *] {
    if {[string match "u_lane*/u_gate_*" [get_full_name $cell]]
        && [string match "sg13g2_*lgcp*" [get_property $cell ref_name]]} {
      lappend closed {*}[get_pins -of_objects $cell -filter "lib_pin_name == GATE"]
    }
  }
  if {[llength $closed] < [llength $lanes]} {
    error "[llength $closed] memory clock gate enables found in [llength $lanes] lanes in mode shift"
  }
  set values [lsort -unique [lmap pin $closed {sta::pin_sim_logic_value $pin}]]
  if {[llength $values] != 1 || $values ni {0 1}} {
    error "the memory clock gate enables are '$values' in mode shift, expected one constant"
  }
  set gate_note ", not into the [llength $closed] memory clock gate enables, constant $values with the gates closed"
} else {
  if {[llength $gate_enables] < [llength $lanes]} {
    error "the collar pin registers reach [llength $gate_enables] clock gate enables in [llength $lanes] lanes"
  }
  set gate_note " and [llength $gate_enables] memory clock gate enables"
}

set bist_note "bist_enable: no case analysis in mode $mode, timed into [llength $lane_registers] lane enable registers, [llength $pin_registers] collar pin registers$gate_note"

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set format {-format full_clock_expanded -fields {slew cap fanout} -digits 3}
set boundary [get_pins -of_objects $lanes]

set summary [open $reports/summary.rpt w]
puts $summary $bist_note
foreach {name pin} [array get ::clock_arrival::chosen] {
  puts $summary "port reference: $name"
}
close $summary

report_worst_slack -max -digits 3           >> $reports/summary.rpt
report_worst_slack -min -digits 3           >> $reports/summary.rpt
report_tns -max -digits 3                   >> $reports/summary.rpt
report_tns -min -digits 3                   >> $reports/summary.rpt

report_checks -path_delay max {*}$format     > $reports/setup.rpt
report_checks -path_delay min {*}$format     > $reports/hold.rpt

# The BIST group, hop by hop: the controller's enable into each lane's enable
# register, that register into the collars' pin register, and the pin
# register into the memory clock gates' enables
report_checks -path_delay max -to $lane_registers {*}$format > $reports/bist_setup.rpt
report_checks -path_delay min -to $lane_registers {*}$format > $reports/bist_hold.rpt
report_checks -path_delay max -to $pin_registers {*}$format  > $reports/bist_pin_setup.rpt
report_checks -path_delay min -to $pin_registers {*}$format  > $reports/bist_pin_hold.rpt
if {[llength $gate_enables]} {
  report_checks -path_delay max -through $pin_outputs -to $gate_enables {*}$format \
    > $reports/bist_gate_setup.rpt
  report_checks -path_delay min -through $pin_outputs -to $gate_enables {*}$format \
    > $reports/bist_gate_hold.rpt
}

report_checks -path_delay max -through $boundary -group_path_count 10 {*}$format \
  > $reports/cross_setup.rpt
report_checks -path_delay min -through $boundary -group_path_count 10 {*}$format \
  > $reports/cross_hold.rpt

# Each direction across the lane pins on its own, top to lane and lane to top
set lane_inputs  [get_pins -of_objects $lanes -filter "direction == input"]
set lane_outputs [get_pins -of_objects $lanes -filter "direction == output"]
report_checks -path_delay max -through $lane_inputs -group_path_count 10 {*}$format \
  > $reports/into_setup.rpt
report_checks -path_delay min -through $lane_inputs -group_path_count 10 {*}$format \
  > $reports/into_hold.rpt
report_checks -path_delay max -through $lane_outputs -group_path_count 10 {*}$format \
  > $reports/out_setup.rpt
report_checks -path_delay min -through $lane_outputs -group_path_count 10 {*}$format \
  > $reports/out_hold.rpt

# Clock arrival at the top's registers and at the lanes' boundary registers.
# The clock, reset and scan pins carry no transfer between registers.
proc arrival_spread {pins} {
  set times {}
  foreach pin $pins {
    set arrival [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
    if {[dict exists $arrival clk]} {
      lappend times [expr {[lindex [dict values [dict get $arrival clk]] 0] * 1e9}]
    }
  }
  if {![llength $times]} {
    return "none"
  }
  set sum 0.0
  foreach time $times {
    set sum [expr {$sum + $time}]
  }
  return [format "%d pins, %.3f to %.3f ns, mean %.3f ns" [llength $times] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [expr {$sum / [llength $times]}]]
}

set transfer_inputs  {}
set transfer_outputs {}
foreach pin $lane_inputs {
  if {[get_property $pin lib_pin_name] ni {clk rst_n scan_en test_mode scan_in}} {
    lappend transfer_inputs $pin
  }
}
foreach pin $lane_outputs {
  if {[get_property $pin lib_pin_name] ne "scan_out"} {
    lappend transfer_outputs $pin
  }
}
set lane_capture {}
foreach pin [get_fanout -from $transfer_inputs -flat -endpoints_only] {
  lappend lane_capture {*}[get_pins -of_objects [get_cells -of_objects $pin] -filter "is_clock == 1"]
}
set lane_launch {}
foreach pin [get_fanin -to $transfer_outputs -flat -startpoints_only] {
  if {[get_property $pin direction] eq "input"} {
    lappend lane_launch $pin
  }
}
set top_registers {}
foreach pin [all_registers -clock_pins] {
  if {![string match u_lane* [get_full_name $pin]]} {
    lappend top_registers $pin
  }
}
set summary [open $reports/summary.rpt a]
puts $summary "clock arrival top registers: [arrival_spread $top_registers]"
puts $summary "clock arrival lane input registers: [arrival_spread [lsort -unique $lane_capture]]"
puts $summary "clock arrival lane output registers: [arrival_spread [lsort -unique $lane_launch]]"
close $summary

report_check_types -max_delay -min_delay -recovery -removal -min_pulse_width \
  -violators -format slack_only                   > $reports/violators.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $reports/electrical.rpt

# Every net across a lane pin, with the worst pin of each limit, so that the
# margins of the boundary drivers are seen besides the violators
set boundary_report [open $reports/boundary_electrical.rpt w]
close $boundary_report
foreach net [lsort -unique [get_nets -of_objects $boundary]] {
  report_check_types -max_slew -max_capacitance -max_fanout -net $net >> $reports/boundary_electrical.rpt
}
report_parasitic_annotation -report_unannotated   > $reports/annotation.rpt

puts "flat_timing: $mode done"
