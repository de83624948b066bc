# ============================================================================
# path_groups.tcl : worst setup slack of named path groups
# ============================================================================

# The groups are the paths that decide the period at each level. Each line
# gives the group, its worst slack at the slow corner in the given mode and
# the path's end points. The full paths go to the report.
set stage $::env(PATHS_STAGE)
set level $::env(PATHS_LEVEL)
set ::env(CORNERS) slow
source $::env(SCRIPTS_DIR)/load.tcl
load_design $stage.odb $stage.sdc

# The mode's own constraints replace the flow's
set ::clock_tree_built [string match {[4-6]_*} $stage]
read_sdc $::env(PATHS_SDC)

switch -glob $stage {
  3_* {
    estimate_parasitics -placement
  }
  5_1_* {
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
  }
  default {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
  }
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

set macros     [get_cells -quiet -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist" *]
set macro_out  [get_pins -quiet -of_objects $macros -filter "direction == output"]
set macro_in   [get_pins -quiet -of_objects $macros -filter "direction == input && name !~ A_CLK"]
set lanes      [get_cells -quiet -filter "ref_name == dru_lane" *]

# Data pins of one module's registers, by their flattened names
proc module_pins {module} {
  get_pins -filter "lib_pin_name == D" $module.*/D
}

# Data pins only, so that the reset's recovery checks stay out
set data_pins  [get_pins -of_objects [all_registers] -filter "lib_pin_name == D"]

if {$level eq "dru_lane"} {
  set groups [list \
    "pix_ to registers"          [list -from [get_ports pix_*]] \
    "cfg_ to registers"          [list -from [get_ports cfg_*]] \
    "bist_ to registers"         [list -from [get_ports bist_*]] \
    "registers to res_"          [list -to [get_ports res_*]] \
    "memory read (A_DOUT)"       [list -through $macro_out] \
    "memory inputs"              [list -to $macro_in] \
    "register to register"       [list -from [all_registers -clock_pins] -to $data_pins] \
  ]
} else {
  set lane_in  [get_pins -of_objects $lanes -filter "direction == input"]
  set lane_res [get_pins -of_objects $lanes -filter "direction == output && name =~ res_*"]
  set lane_cfg [get_pins -of_objects $lanes -filter "name =~ cfg_*"]
  set lane_pix [get_pins -of_objects $lanes -filter "name =~ pix_*"]
  set lane_bist [get_pins -of_objects $lanes -filter "name =~ bist_*"]
  set groups [list \
    "in0_ to registers"          [list -from [get_ports in0_*]] \
    "in1_ to in3_ to registers"  [list -from [get_ports {in1_* in2_* in3_*}]] \
    "in*_ to config_decoder"     [list -from [get_ports in*] -to [module_pins u_config_decoder]] \
    "in*_ to stripe_input"       [list -from [get_ports in*] -to [module_pins u_stripe_input]] \
    "in*_ to bist_controller"    [list -from [get_ports in*] -to [module_pins u_bist_controller]] \
    "in*_ to status_packer"      [list -from [get_ports in*] -to [module_pins u_status_packer]] \
    "registers to out*_"         [list -to [get_ports out*]] \
    "lane res_ to registers"     [list -through $lane_res] \
    "registers to lane pix_"     [list -through $lane_pix] \
    "registers to lane cfg_"     [list -through $lane_cfg] \
    "registers to lane bist_"    [list -through $lane_bist] \
    "top register to register"   [list -from [all_registers -clock_pins] -to $data_pins] \
  ]
}

# ----------------------------------------------------------------------------
# Worst path of each group
# ----------------------------------------------------------------------------

set report [open $::env(PATHS_REPORT) w]
foreach {name selection} $groups {
  sta::redirect_string_begin
  report_checks -path_delay max {*}$selection -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3
  set text [sta::redirect_string_end]
  puts $report "# $name\n$text"
  if {![regexp -line {^\s+(-?[0-9.]+)\s+slack} $text -> slack]} {
    error "no path in group '$name'"
  }
  regexp -line {^Startpoint: (\S+)} $text -> from
  regexp -line {^Endpoint: (\S+)} $text -> to
  puts [format "GROUP %-28s %8.3f  %s -> %s" $name $slack $from $to]
}
close $report
