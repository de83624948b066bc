# ============================================================================
# clock.tcl : unit repair after the clock tree
# ============================================================================

# The tree is balanced against the lanes' clock latency from their views.
# Port budgets count from the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement

lassign [::clock_arrival::measure clk] name pins means
dict for {corner mean} $means {
  puts [format "Register tree mean latency at %s: %.3f ns" $corner [expr {$mean * 1e9}]]
}

# ----------------------------------------------------------------------------
# Boundary registers
# ----------------------------------------------------------------------------

# The tree balances the top registers against each lane's clock tree path
# from its view. The lane writes its boundary registers' arrival with its
# views, and the offset to them is reported here on the estimated wires.
# Flat timing gives the extracted figures.
source $::env(PROJECT_ROOT)/flow/lib/boundary_clock.tcl
set lane_inputs  [::boundary_clock_read $::env(LANE_CLOCK) inputs]
set lane_outputs [::boundary_clock_read $::env(LANE_CLOCK) outputs]
set lane_pins {}
foreach lane [get_cells -filter "ref_name == dru_lane" *] {
  lappend lane_pins [get_full_name $lane]/clk
}
lassign [::boundary_clock_spread $lane_pins slow] count low lane_mean high
set register_mean [expr {[dict get $means slow] * 1e9}]
puts [format "Lane clock pins at %.3f ns, so lane input registers at %.3f ns and output registers at %.3f ns" \
  $lane_mean [expr {$lane_mean + $lane_inputs}] [expr {$lane_mean + $lane_outputs}]]
puts [format "Top registers at %.3f ns, %+.3f ns from the lane input and %+.3f ns from the output registers" \
  $register_mean [expr {$register_mean - $lane_mean - $lane_inputs}] \
  [expr {$register_mean - $lane_mean - $lane_outputs}]]

# ----------------------------------------------------------------------------
# Far clock sinks
# ----------------------------------------------------------------------------

# The tree builder fills every leaf to the fanout limit of 8, so along the
# sparse strip a leaf can take a register over 1 mm from its buffer. At the
# end of such a wire the clock slew reached 161 ps at the typical corner
# (1,128 um, Run 17), where the limit is 150 ps and 975 um gave 133 ps
# (Run 16). A register more than 800 um from its leaf buffer gets a buffer of
# its own beside it.
source $::env(PROJECT_ROOT)/flow/lib/procs.tcl
set far_limit 800.0
set far_sinks {}
set block [ord::get_db_block]
foreach leaf [$block getInsts] {
  if {![string match clkbuf_leaf_* [$leaf getName]]} continue
  set leaf_box [$leaf getBBox]
  set leaf_net [[$leaf findITerm X] getNet]
  foreach iterm [$leaf_net getITerms] {
    set sink [$iterm getInst]
    if {[$sink getName] eq [$leaf getName]} continue
    set sink_box [$sink getBBox]
    set dx [expr {([$sink_box xMin] + [$sink_box xMax] - [$leaf_box xMin] - [$leaf_box xMax]) / 2}]
    set dy [expr {([$sink_box yMin] + [$sink_box yMax] - [$leaf_box yMin] - [$leaf_box yMax]) / 2}]
    set distance [expr {abs($dx) + abs($dy)}]
    set distance [dbu_to_microns $distance]
    if {$distance > $far_limit} {
      lappend far_sinks [list [$leaf_net getName] $sink $distance]
    }
  }
}

set far_index 0
foreach far $far_sinks {
  lassign $far net_name sink distance
  set load ""
  foreach pin [get_pins -of_objects [get_nets $net_name]] {
    if {[get_property $pin direction] ne "input"} continue
    if {[sta::sta_to_db_inst [get_cells -of_objects $pin]] eq $sink} {
      set load $pin
    }
  }
  if {$load eq ""} continue
  set box [$sink getBBox]
  set location [list [dbu_to_microns [$box xMin]] [dbu_to_microns [$box yMin]]]
  insert_buffer -buffer_cell sg13g2_buf_4 -net $net_name -load_pins $load -location $location \
    -buffer_name far_clock$far_index -net_name far_clock_net$far_index
  puts [format "Far clock sink %s: %.0f um from its leaf on %s, buffered" [get_full_name $load] $distance $net_name]
  incr far_index
}
puts "Far clock sinks: $far_index buffered"

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

repair_timing_helper
detailed_placement
check_placement
global_connect

report_worst_slack -max
report_worst_slack -min
