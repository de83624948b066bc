# ============================================================================
# global_route.tcl : unit routing layers and antenna diodes at the lanes
# ============================================================================

source $::env(PROJECT_ROOT)/flow/lib/procs.tcl
source $::env(PROJECT_ROOT)/flow/lib/route_layers.tcl
source $::env(PROJECT_ROOT)/flow/dru/setup.tcl

# ----------------------------------------------------------------------------
# Antenna diodes at the lanes
# ----------------------------------------------------------------------------

# The lane's abstract carries no antenna values, so check_antennas passes
# nets that break the rule inside the lane. A diode is placed beside each
# lane input, and beside each gate that a lane output drives. The hook is
# sourced inside a procedure, so the values that ::add_diode reads are global.
set block [ord::get_db_block]
set ::diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set ::diode_count  0
set ::strip_top    [microns_to_dbu [lindex $::plan::strip 3]]

proc ::add_diode {net x y} {
  set block  [ord::get_db_block]
  set core   [$block getCoreArea]
  set master $::diode_master
  set inst   [odb::dbInst_create $block $master "lane_diode_$::diode_count"]
  incr ::diode_count
  [$inst findITerm A] connect $net
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), $::strip_top - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne $::plan::macro_master} continue
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      ::add_diode $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach sink [$net getITerms] {
        if {![$sink isInputSignal] || [$sink getInst] eq $lane} continue
        if {[[[$sink getInst] getMaster] getType] eq "BLOCK"} continue
        lassign [$sink getAvgXY] found x y
        ::add_diode $net $x $y
      }
    }
  }
}
puts "Placed $::diode_count antenna diodes at the lanes"

global_connect
detailed_placement
check_placement
