# ============================================================================
# scan_chains.tcl : scan chain stitching and tracing by odb
# ============================================================================

# ----------------------------------------------------------------------------
# Netlist helpers
# ----------------------------------------------------------------------------

proc ::scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} continue
    if {[$master findMTerm SCE] eq "NULL"} continue
    lappend flops $inst
  }
  return $flops
}

proc ::scan_port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 920 "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc ::scan_output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net   [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc ::scan_is_repeater {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name] ||
                [string match sg13g2_dlygate* $name]}]
}

# A buffer of the given master between a port's net and a new net, placed
# at the port so that detailed placement takes it to the nearest site
proc ::scan_port_buffer {name direction master_name} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst   [odb::dbInst_create $block $master "scan_port_[string map {[ _ ] {}} $name]"]
  set port   [::scan_port_net $name]
  set inner  [odb::dbNet_create $block "[$inst getName]_net"]
  if {$direction eq "in"} {
    [$inst findITerm A] connect $port
    [$inst findITerm X] connect $inner
  } else {
    [$inst findITerm A] connect $inner
    [$inst findITerm X] connect $port
  }
  [$inst findITerm VDD] connect [$block findNet VDD]
  [$inst findITerm VSS] connect [$block findNet VSS]

  set bterm [$block findBTerm $name]
  set core  [$block getCoreArea]
  set box   [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inner
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# Orders the flops in a serpentine across strips of the given pitch (um),
# with the strips across the longer side of the flops' bounding box
proc ::scan_order {flops pitch} {
  set points {}
  set x1 1e12
  set y1 1e12
  set x2 -1e12
  set y2 -1e12
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set x1 [expr {min($x1, $x)}]
    set y1 [expr {min($y1, $y)}]
    set x2 [expr {max($x2, $x)}]
    set y2 [expr {max($y2, $y)}]
    lappend points [list $inst $x $y]
  }
  set step [microns_to_dbu $pitch]
  set rows [expr {($x2 - $x1) >= ($y2 - $y1)}]
  set keyed {}
  foreach point $points {
    lassign $point inst x y
    if {$rows} {
      set strip [expr {($x - $x1) / $step}]
      set along [expr {$strip % 2 ? -$y : $y}]
    } else {
      set strip [expr {($y - $y1) / $step}]
      set along [expr {$strip % 2 ? -$x : $x}]
    }
    lappend keyed [list $strip $along $inst]
  }
  set sorted [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  return [lmap entry $sorted {lindex $entry 2}]
}

proc ::scan_stitch {chains enable_port keep_off_last pitch} {
  set block [ord::get_db_block]
  set flops [::scan_flops]
  set count [llength $flops]
  set total [llength $chains]
  if {$count < $total} {
    utl::error FLW 921 "$count scan flops for $total chains"
  }

  # Scan enable, behind the port's input buffer where there is one
  set enable [::scan_port_net $enable_port]
  set sinks  [$enable getITerms]
  if {[llength $sinks] == 1 && [::scan_is_repeater [[lindex $sinks 0] getInst]]} {
    set enable [::scan_output_net [[lindex $sinks 0] getInst] X]
  }
  foreach inst $flops {
    set iterm [$inst findITerm SCE]
    $iterm disconnect
    $iterm connect $enable
  }

  # Serpentine order, cut into chains of equal length
  set order [::scan_order $flops $pitch]
  set base  [expr {$count / $total}]
  set extra [expr {$count % $total}]
  set start 0
  set index 0
  foreach chain $chains {
    set length [expr {$base + ($index < $extra)}]
    set members [lrange $order $start [expr {$start + $length - 1}]]
    incr start $length
    incr index

    # A synchronizer's first stage never ends a chain
    set last [expr {[llength $members] - 1}]
    foreach pattern $keep_off_last {
      if {[string match $pattern [[lindex $members $last] getName]]} {
        set members [lreplace $members $last-1 $last [lindex $members $last] [lindex $members $last-1]]
      }
    }

    # scan_in, flop to flop, scan_out
    set previous [::scan_port_buffer "scan_in\[$chain\]" in sg13g2_buf_2]
    foreach inst $members {
      set iterm [$inst findITerm SCD]
      $iterm disconnect
      $iterm connect $previous
      set previous [::scan_output_net $inst Q]
    }

    set port [::scan_port_net "scan_out\[$chain\]"]
    foreach iterm [$port getITerms] {
      set tie [$iterm getInst]
      $iterm disconnect
      if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    set inner [::scan_port_buffer "scan_out\[$chain\]" out sg13g2_buf_2]
    set buffer [[lindex [$inner getITerms] 0] getInst]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $previous
    odb::dbNet_destroy $inner

    puts [format "Scan chain %d: %d flops, %s to %s" $chain [llength $members] \
      [[lindex $members 0] getName] [[lindex $members end] getName]]
  }
}

# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------

# Follows a net through buffers and inverters to the sink pins of other cells
proc ::scan_sinks {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[::scan_is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend found $iterm
      }
    }
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found $bterm
      }
    }
  }
  return $found
}

# The flops of one chain from scan_in[chain], with the port it ends on
# ("" if it ends elsewhere)
proc ::scan_trace {chain} {
  set block [ord::get_db_block]
  set net   [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set members {}
  set end ""
  while {$net ne "NULL" && [llength $members] < 1000000} {
    set next "NULL"
    foreach sink [::scan_sinks $net] {
      if {[string match *dbBTerm* $sink]} {
        if {[string match scan_out* [$sink getName]]} {
          set end [$sink getName]
        }
      } elseif {[[$sink getMTerm] getName] eq "SCD"} {
        set next [$sink getInst]
      }
    }
    if {$next eq "NULL" || $end ne ""} break
    if {$next in $members} break
    lappend members $next
    set net [[$next findITerm Q] getNet]
  }
  return [list $members $end]
}
