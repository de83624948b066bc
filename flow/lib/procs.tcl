# ============================================================================
# procs.tcl : floorplan procedures common to the lane and the top
# ============================================================================

proc microns_to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu_to_microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# ----------------------------------------------------------------------------
# Instances
# ----------------------------------------------------------------------------

# The one instance of a master under a wrapper instance name (u_hist0 finds
# u_hist0/u_macro or u_hist0.u_macro, whatever the netlist's divider)
proc find_block {wrapper master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    if {![regexp "^[string map {. \\.} $wrapper](\[./\]|$)" [$inst getName]]} continue
    lappend found $inst
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "$wrapper: [llength $found] instances of $master, expected one"
  }
  return [lindex $found 0]
}

# Lower left corner in um, snapped down to the manufacturing grid. Placed
# through the database, because a lane may stand beyond the core's rows.
proc place_block {inst x y orient} {
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set x [expr {([microns_to_dbu $x] / $grid) * $grid}]
  set y [expr {([microns_to_dbu $y] / $grid) * $grid}]
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  set box    [$inst getBBox]
  set origin [$inst getLocation]
  $inst setLocation [expr {[lindex $origin 0] + $x - [$box xMin]}] \
                    [expr {[lindex $origin 1] + $y - [$box yMin]}]
  $inst setPlacementStatus FIRM
}

# Hard placement blockage, in um
proc add_keepout {x1 y1 x2 y2} {
  odb::dbBlockage_create [ord::get_db_block] \
    [microns_to_dbu $x1] [microns_to_dbu $y1] [microns_to_dbu $x2] [microns_to_dbu $y2]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# The bits of a port, LSB first (a scalar is its own single bit)
proc port_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set bit [$bterm getName]
    if {$bit eq $name} {
      lappend bits [list 0 $bit]
    } elseif {[regexp "^[string map {\[ \\\[ \] \\\]} $name]\\\[(\[0-9\]+)\\\]$" $bit -> index]} {
      lappend bits [list $index $bit]
    }
  }
  if {![llength $bits]} {
    utl::error FLW 902 "no port named $name"
  }
  return [lmap entry [lsort -integer -index 0 $bits] {lindex $entry 1}]
}

# Places the bits of the ports in order along one edge, from a start
# coordinate in steps of pitch (west to east on south, south to north on west)
proc place_pin_row {ports edge layer start pitch} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set width  [dbu_to_microns [$tech_layer getWidth]]
  set length [expr {4 * $width}]
  set die    [[ord::get_db_block] getDieArea]
  set offset $start
  foreach port $ports {
    foreach bit [port_bits $port] {
      switch $edge {
        south {
          set location [list $offset [dbu_to_microns [$die yMin]]]
          set size     [list $width $length]
        }
        west {
          set location [list [dbu_to_microns [$die xMin]] $offset]
          set size     [list $length $width]
        }
        default {
          utl::error FLW 903 "edge $edge is not used here"
        }
      }
      place_pin -pin_name $bit -layer $layer -location $location -pin_size $size \
        -force_to_die_boundary
      set offset [expr {$offset + $pitch}]
    }
  }
  return $offset
}

proc count_bits {ports} {
  set count 0
  foreach port $ports {
    incr count [llength [port_bits $port]]
  }
  return $count
}
