# ============================================================================
# timing_report.tcl : setup paths of a placed level, slow corner
# ============================================================================

# Setup is judged at the slow corner alone, so only its views are read
set ::env(CORNERS) slow
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TIMING_STAGE).odb $::env(TIMING_STAGE).sdc
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/$::env(TIMING_STAGE)_setup_slow.rpt

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 > $report
report_checks -path_delay max -group_path_count 20 -format end -digits 3 >> $report

set worst  [sta::time_sta_ui [sta::worst_slack_cmd max]]
set target $::env(TIMING_TARGET)

puts [format "setup worst slack at slow_1p08V_125C %8.3f ns (target %.3f ns)" $worst $target]
report_tns -max
puts "paths: $report"
if {$worst < $target} {
  puts "TIMING target missed by [format %.3f [expr {$target - $worst}]] ns"
} else {
  puts "TIMING target met"
}
