# ============================================================================
# global_place.tcl : unit scan chains after global placement
# ============================================================================

source $::env(PROJECT_ROOT)/flow/lib/procs.tcl
source $::env(PROJECT_ROOT)/flow/lib/scan_chains.tcl
source $::env(PROJECT_ROOT)/flow/dru/setup.tcl

scan_stitch $::plan::scan_chains scan_en $::plan::scan_keep_off_last $::plan::scan_strip
