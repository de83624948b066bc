# ============================================================================
# eco_procs.tcl : net tracking, repair and routing for the ECO
# ============================================================================

proc ::eco_signal_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[$net isSpecial]} continue
    lappend nets $net
  }
  return $nets
}

proc ::eco_net_key {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}


# Cells of the start are locked around each legalization, so only new cells
# move
proc ::eco_legalize {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::start_cells [$inst getName]] && [$inst isPlaced]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement -max_displacement {2000 400}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_status $name]} {
      $inst setPlacementStatus [dict get $::start_status $name]
    }
  }
}

# A net has changed when its pins changed or a cell on it was resized or
# moved. Repair works only on nets changed since the start, and routing
# only on nets changed in its round.
proc ::eco_changed_nets {reference} {
  set changed {}
  foreach net [::eco_signal_nets] {
    set name [$net getName]
    if {![dict exists $reference $name] || [dict get $reference $name] ne [::eco_net_key $net]} {
      lappend changed $net
    }
  }
  return $changed
}

proc ::eco_snapshot {} {
  set keys [dict create]
  foreach net [::eco_signal_nets] {
    dict set keys [$net getName] [::eco_net_key $net]
  }
  return $keys
}

# A cell of the start is locked in its place, so repair may size it only
# where the larger cell still fits between its neighbours of the start
proc ::eco_overlaps {inst} {
  set box [$inst getBBox]
  foreach other [[ord::get_db_block] getInsts] {
    if {$other eq $inst || ![dict exists $::start_cells [$other getName]]} continue
    set peer [$other getBBox]
    if {[$peer yMin] >= [$box yMax] || [$peer yMax] <= [$box yMin]} continue
    if {[$peer xMin] >= [$box xMax] || [$peer xMax] <= [$box xMin]} continue
    return 1
  }
  return 0
}

# With paths, the nets of the start on setup paths within the margin are
# opened too, since the new loads slow paths that pass through the start's
# buffer trees
proc ::eco_repair {tag setup_margin hold_margin {paths 0}} {
  set changed [dict create]
  foreach net [::eco_changed_nets $::start_nets] {
    dict set changed [$net getName] 1
  }
  set opened 0
  if {$paths} {
    foreach path_end [find_timing_paths -path_delay max -slack_max $setup_margin \
                        -group_path_count 200 -endpoint_path_count 1] {
      set path [$path_end path]
      if {$path eq "NULL" || $path eq ""} continue
      foreach pin [$path pins] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        set db_net [sta::sta_to_db_net $net]
        if {$db_net eq "NULL" || $db_net eq ""} continue
        set name [$db_net getName]
        if {![dict exists $changed $name]} {
          dict set changed $name 1
          incr opened
        }
      }
    }
  }
  set held {}
  foreach net [::eco_signal_nets] {
    if {![dict exists $changed [$net getName]]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  puts "ECO $tag: [dict size $changed] nets open to repair ($opened on near paths), [llength $held] held"

  # The unit's constraints leave the slew at the kit's 2.5 ns. A new gate
  # that drives a long wire into a register of the start then passes repair
  # with 1.5 ns at the D pin and costs over a nanosecond of setup that the
  # resizer can't win back once the net is routed. The ECO's repair holds
  # its open nets to the lane's 1.0 ns instead, so that such a wire gets a
  # buffer on its first round; the unit's constraints are not changed.
  set_max_transition 1.0 [current_design]
  repair_design -slew_margin 20 -cap_margin 10
  set gasp [expr {$paths ? {} : {-skip_last_gasp}}]

  # A cell of the start that repair sized beyond the room beside it goes
  # back to its own size and is held, and setup is repaired again around it
  set fixed {}
  for {set pass 0} {$pass < 3} {incr pass} {
    # The resizer can stop on a net whose global route it can't rebuild
    # (RSZ-0074), which leaves this pass's changes in place
    if {[catch {repair_timing -setup -setup_margin $setup_margin {*}$gasp -skip_pin_swap \
                  -skip_buffer_removal} message]} {
      puts "ECO $tag: setup repair stopped: $message"
    }
    set reverted 0
    foreach inst [[ord::get_db_block] getInsts] {
      set name [$inst getName]
      if {![dict exists $::start_cells $name]} continue
      set original [[ord::get_db] findMaster [lindex [dict get $::start_cells $name] 0]]
      if {[$inst getMaster] eq $original} continue
      if {[::eco_overlaps $inst]} {
        $inst swapMaster $original
        $inst setDoNotTouch 1
        lappend fixed $inst
        incr reverted
      }
    }
    if {!$reverted} break
  }
  repair_timing -hold -hold_margin $hold_margin -skip_pin_swap
  foreach net $held {
    $net setDoNotTouch 0
  }
  foreach inst $fixed {
    $inst setDoNotTouch 0
  }

  set kept 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $::start_cells $name]} continue
    set original [[ord::get_db] findMaster [lindex [dict get $::start_cells $name] 0]]
    if {[$inst getMaster] eq $original} continue
    if {[::eco_overlaps $inst]} {
      utl::error FLW 937 "ECO: [$inst getName] was sized by hold repair beyond its room"
    }
    incr kept
  }
  puts "ECO $tag: $kept cells of the start sized in place, [llength $fixed] set back and held where the larger cell did not fit"
  ::eco_legalize
}

proc ::eco_route {tag before} {
  set changed [::eco_changed_nets $before]
  foreach net $changed {
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO $tag: [llength $changed] nets routed again"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$tag.rpt

  set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc_$tag.rpt -verbose 1]
  detailed_route {*}$route_args
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
  }
}

# OpenRCX writes the nominal rules' values, and sign-off scales every
# capacitance by the corner through the SPEF unit, so the copies do the same.
# Extraction reorders the database's wires, which the router then can't read
# back (DRT-1010), so it runs in a session of its own.
proc ::eco_read_parasitics {tag nominal} {
  set source [open $nominal]
  set text [read $source]
  close $source
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set scaled $::env(OBJECTS_DIR)/eco_${tag}_$corner.spef
    set target [open $scaled w]
    puts -nonewline $target [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
    close $target
    read_spef -corner $corner $scaled
  }
  ::eco_timing $tag
}

proc ::eco_timing {tag} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "ECO %-8s setup %7.3f ns  hold %7.3f ns  slew %d  capacitance %d" $tag \
    $setup $hold [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
