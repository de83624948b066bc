# ============================================================================
# block_diodes.tcl : antenna diodes at the pins of hardened blocks
# ============================================================================

# check_antennas sees of a hardened block only what its LEF states, not the
# metal and gates inside it, so a net across the block's edge can break the
# antenna rule in the GDS while check_antennas passes. An SRAM's own wire
# takes up to 41% of the limit, more than repair_antennas leaves as margin.
# So, before global routing, an sg13g2_antennanp is placed beside each input
# of a block, and beside each gate that an output of the block drives. The
# router joins each diode to its net close to the pin, on low layers, so
# that the diode protects the gate from the pin's layer up.
#
# ::add_block_diodes masters prefix box
#   masters  the block masters whose instances get diodes
#   prefix   the diodes' instance names are prefix_0, prefix_1, ...
#   box      xmin ymin xmax ymax in DBU, where the diodes may stand
# The caller runs global_connect and detailed_placement afterwards. Hook
# scripts are sourced inside a procedure, so the state here is global.

proc ::block_diode {net x y} {
  set block  [ord::get_db_block]
  set master $::block_diode_master
  set inst   [odb::dbInst_create $block $master "${::block_diode_prefix}_$::block_diode_count"]
  incr ::block_diode_count
  [$inst findITerm A] connect $net
  lassign $::block_diode_box xmin ymin xmax ymax
  set x [expr {min(max($x, $xmin), $xmax - [$master getWidth])}]
  set y [expr {min(max($y, $ymin), $ymax - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc ::add_block_diodes {masters prefix box} {
  set block [ord::get_db_block]
  set ::block_diode_master [[ord::get_db] findMaster sg13g2_antennanp]
  set ::block_diode_prefix $prefix
  set ::block_diode_box    $box
  set ::block_diode_count  0
  set inputs 0
  set sinks  0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $masters} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        ::block_diode $net $x $y
        incr inputs
      } elseif {[$iterm isOutputSignal]} {
        foreach sink [$net getITerms] {
          if {![$sink isInputSignal] || [$sink getInst] eq $inst} continue
          if {[[[$sink getInst] getMaster] getType] eq "BLOCK"} continue
          lassign [$sink getAvgXY] found x y
          ::block_diode $net $x $y
          incr sinks
        }
      }
    }
  }
  puts "Placed $::block_diode_count antenna diodes at the blocks $masters:\
        $inputs beside block inputs, $sinks beside gates that the blocks drive"
  return $::block_diode_count
}
