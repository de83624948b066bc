# ============================================================================
# timing_report.tcl : setup and hold paths of a level, one corner
# ============================================================================

# One corner a session, so that each view is read alone
set corner [expr {[info exists ::env(TIMING_CORNER)] ? $::env(TIMING_CORNER) : "slow"}]
set stage  $::env(TIMING_STAGE)
set ::env(CORNERS) $corner
source $::env(SCRIPTS_DIR)/load.tcl
load_design $stage.odb $stage.sdc

# Parasitics as far as the stage has them
switch -glob $stage {
  3_* {
    estimate_parasitics -placement
  }
  4_* {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
  }
  5_1_* {
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
  }
  default {
    set_propagated_clock [all_clocks]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)

    # The extraction only reaches the timer through a SPEF, scaled as the
    # sign-off corners scale the nominal rules
    set rc_scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
    adjust_rc -res_factor 1.0 -cc_factor $rc_scale -gndc_factor $rc_scale
    write_spef $::env(OBJECTS_DIR)/${stage}_$corner.spef
    read_spef $::env(OBJECTS_DIR)/${stage}_$corner.spef
  }
}

set report $::env(REPORTS_DIR)/${stage}_timing_$corner.rpt

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 > $report
report_checks -path_delay max -group_path_count 20 -format end -digits 3 >> $report
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

set setup  [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold   [sta::time_sta_ui [sta::worst_slack_cmd min]]
set target $::env(TIMING_TARGET)

puts [format "setup worst slack at %s %8.3f ns (target %.3f ns)" $corner $setup $target]
report_tns -max
puts [format "hold worst slack at %s %8.3f ns" $corner $hold]
report_tns -min
puts "paths: $report"
if {$setup < $target} {
  puts "TIMING target missed by [format %.3f [expr {$target - $setup}]] ns"
} else {
  puts "TIMING target met"
}
