# ============================================================================
# clock.tcl : lane memory clock branch and repair after the tree
# ============================================================================

# Port budgets count from the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)

# Clock wires are estimated with Metal4's resistance. On the routed lane this
# put the register tree 0.08 ns short of the extracted latency, where the
# platform's clock wire values made it 0.21 ns long.
set_wire_rc -clock -layer Metal4
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Memory clock branch
# ----------------------------------------------------------------------------

# Each macro is clocked ahead of the register tree. The SRAM needs up to
# 1.05 ns of hold on its inputs at the slow corner, and a register's
# clock-to-output gives about 0.35 ns of it, so the lead is 0.8 ns. The same
# lead gives the A_DOUT read path its wire to the read data registers. Each
# memory clock gate drives its macro unbuffered, and is moved up its branch
# of the tree to the net that comes nearest that target.
set memory_lead  0.8e-9
set clock_corner slow
set fanout_limit 8

# Arrivals are read from the timer's paths, so timing is brought up to date
# after each edit first
proc ::lane_clock_arrival {pin_name} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise]
  return [dict get $times clk $::lane_clock_corner]
}
set ::lane_clock_corner $clock_corner

proc ::lane_clock_sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

lassign [::clock_arrival::measure clk] name pins means
set register_mean [dict get $means $clock_corner]
set target [expr {$register_mean - $memory_lead}]
puts [format "Register tree mean latency at %s: %.3f ns, macro target %.3f ns" \
  $clock_corner [expr {$register_mean * 1e9}] [expr {$target * 1e9}]]

foreach gate [[ord::get_db_block] getInsts] {
  if {[[$gate getMaster] getName] ne "sg13g2_lgcp_1"} continue
  set gate_name [$gate getName]
  set gated     [[$gate findITerm GCLK] getNet]

  # The tree builder buffers the gate's two macro pins (A_CLK, A_BIST_CLK).
  # Those buffers are taken out, so the gate drives its macro directly.
  set buffers {}
  set sinks   {}
  set nets    [list $gated]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend nets [[$inst findITerm X] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  set macro_pin ""
  foreach iterm $sinks {
    if {[[[$iterm getInst] getMaster] getType] eq "BLOCK" && [[$iterm getMTerm] getName] eq "A_CLK"} {
      set macro_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    if {[$iterm getNet] ne $gated} {
      $iterm disconnect
      $iterm connect $gated
    }
  }
  foreach inst $buffers {
    set output [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  if {[llength $buffers]} {
    estimate_parasitics -placement
  }
  if {$macro_pin eq ""} continue

  set gate_arrival  [::lane_clock_arrival $gate_name/CLK]
  set macro_arrival [::lane_clock_arrival $macro_pin]
  set gate_delay    [expr {$macro_arrival - $gate_arrival}]

  # Candidate nets up the branch, with the latency the macro would see
  set best_net   [[$gate findITerm CLK] getNet]
  set best_error [expr {abs($macro_arrival - $target)}]
  set net        $best_net
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} break
    set input [[$driver getInst] findITerm A]
    set net   [$input getNet]
    set estimate [expr {[::lane_clock_arrival [[$driver getInst] getName]/A] + $gate_delay}]
    if {[::lane_clock_sinks $net] < $fanout_limit && abs($estimate - $target) < $best_error} {
      set best_net   $net
      set best_error [expr {abs($estimate - $target)}]
    }
  }
  if {$best_net ne [[$gate findITerm CLK] getNet]} {
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $best_net
    estimate_parasitics -placement
  }
  puts [format "Memory clock gate %s on %s: macro latency %.3f ns, then %.3f ns" $gate_name \
    [$best_net getName] [expr {$macro_arrival * 1e9}] [expr {[::lane_clock_arrival $macro_pin] * 1e9}]]
}

# ----------------------------------------------------------------------------
# Registers on branch nets
# ----------------------------------------------------------------------------

# The tree leaves a few registers on a branch net whose buffer stands in a
# channel up to 800 um away, where the clock slew at the register reached
# 340 ps at sign-off. Each register further than max_branch_reach from its
# buffer is moved to the nearest leaf net that has room under the fanout
# limit, which also gives it a leaf's latency.
set max_branch_reach 150.0
set block [ord::get_db_block]

proc ::lane_distance {iterm x y} {
  lassign [$iterm getAvgXY] found ix iy
  return [expr {(abs($ix - $x) + abs($iy - $y)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set leaf_nets {}
foreach net [$block getNets] {
  if {[string match clknet_leaf_* [$net getName]]} {
    lappend leaf_nets $net
  }
}

set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [string match clknet_leaf_* [$net getName]]} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || ![$master isSequential] || [string match sg13g2_lgcp* [$master getName]]} continue
    if {[::lane_distance $iterm $driver_x $driver_y] <= $max_branch_reach} continue
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 1e9
    foreach leaf $leaf_nets {
      set sinks 0
      set leaf_driver ""
      foreach leaf_iterm [$leaf getITerms] {
        if {[$leaf_iterm isInputSignal]} {
          incr sinks
        } elseif {[$leaf_iterm isOutputSignal]} {
          set leaf_driver $leaf_iterm
        }
      }
      if {$leaf_driver eq "" || $sinks >= $fanout_limit} continue
      set distance [::lane_distance $leaf_driver $x $y]
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} continue
    puts [format "Register %s moved from %s to %s, %.0f um from its buffer" \
      [[$iterm getInst] getName] [$net getName] [$best getName] $best_distance]
    $iterm disconnect
    $iterm connect $best
    incr moved
  }
}
puts "Registers moved to leaf nets: $moved"
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Setup at the slow corner and hold at both, with the flow's margins
repair_timing_helper
detailed_placement
check_placement
global_connect

report_worst_slack -max
report_worst_slack -min
