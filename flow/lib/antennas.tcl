# ============================================================================
# antennas.tcl : antenna repair on the global route
# ============================================================================

# The margin leaves room for the detailed router's longer wires
repair_antennas -iterations 5 -ratio_margin 20
check_placement
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
