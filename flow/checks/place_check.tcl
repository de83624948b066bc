# ============================================================================
# place_check.tcl : constraint, macro and supply checks on a placed level
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

proc pass {message} {
  puts "PASS $message"
}

proc box_microns {box} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [format "(%.3f, %.3f) to (%.3f, %.3f)" \
    [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] \
    [expr {double([$box xMax]) / $units}] [expr {double([$box yMax]) / $units}]]
}

set block [ord::get_db_block]
set mode  $::env(CHECK_MODE)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Every warning while the SDC is read counts, a name that matches nothing
# (STA-0349, STA-0363, STA-0366) above all
with_output_to_variable sdc_log { read_sdc $::env(CHECK_SDC) }
set warnings [regexp -all -inline -line {^\[WARNING STA-[0-9]+\].*$} $sdc_log]
foreach warning $warnings {
  fail "$mode sdc: $warning"
}
if {![llength $warnings]} {
  pass "$mode sdc: [file tail $::env(CHECK_SDC)] read without warnings"
}

# Scan inputs are left undriven until the chains are stitched, so an
# endpoint on a pin without a driven net is counted apart. The set is built
# once from the database, in the timer's unescaped names.
set driven {}
foreach net [$block getNets] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { dict set driven [$net getName] 1; break }
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} { dict set driven [$net getName] 1; break }
  }
}
set undriven {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![dict exists $driven [$net getName]]} {
      dict set undriven [string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName] 1
    }
  }
}

# In shift the memory clock gates are closed, so the read-data registers see
# only macros whose clock pins (A_CLK, A_BIST_CLK) are held constant
proc behind_stopped_macro {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    return 0
  }
  set starts [get_fanin -to $pin -startpoints_only -flat]
  if {![llength $starts]} {
    return 0
  }
  foreach start $starts {
    set cell [get_cells -of_objects $start]
    if {[[[ord::get_db] findMaster [get_property $cell ref_name]] getType] ne "BLOCK"} {
      return 0
    }
    foreach clock [get_pins -of_objects $cell -filter "direction == input"] {
      if {[string match *CLK [get_property $clock lib_pin_name]] &&
          [sta::pin_sim_logic_value $clock] ni {0 1}} {
        return 0
      }
    }
  }
  return 1
}

# The lanes' scan_out pins are tied low until the chains are stitched, and
# the top's scan_out ports behind them have no timed path yet
proc behind_unstitched_lane {name} {
  set port [get_ports -quiet $name]
  if {![string match scan_out* $name] || $port eq ""} {
    return 0
  }
  set starts [get_fanin -to $port -flat -startpoints_only]
  if {![llength $starts]} {
    return 0
  }
  foreach start $starts {
    set cell [get_cells -of_objects $start]
    if {[[[ord::get_db] findMaster [get_property $cell ref_name]] getType] ne "BLOCK" ||
        ![string match scan_out* [get_property $start lib_pin_name]]} {
      return 0
    }
  }
  return 1
}

with_output_to_variable setup_log { check_setup -verbose -unconstrained_endpoints }
set unconstrained 0
set open_inputs   0
set stopped       0
foreach line [split $setup_log "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  if {[dict exists $undriven $name] || [behind_unstitched_lane $name]} {
    incr open_inputs
    continue
  }
  if {[behind_stopped_macro $name]} {
    incr stopped
    continue
  }
  incr unconstrained
  if {$unconstrained <= 20} {
    fail "$mode unconstrained endpoint $name"
  }
}
if {$unconstrained > 20} {
  fail "$mode [expr {$unconstrained - 20}] more unconstrained endpoints"
}
if {!$unconstrained} {
  pass "$mode constrained: no unconstrained endpoint ($open_inputs unstitched scan pins and $stopped endpoints behind stopped macros left out)"
}

# The rest does not depend on the mode
if {$mode ne "flow"} {
  puts "CHECKS $mode: $failures failed"
  exit [expr {$failures ? 1 : 0}]
}

# ----------------------------------------------------------------------------
# Placement and macros
# ----------------------------------------------------------------------------

if {[catch {check_placement -verbose} message]} {
  fail "placement: $message"
} else {
  pass "placement: check_placement clean"
}

set die    [$block getDieArea]
set grid   [[ord::get_db_tech] getManufacturingGrid]
set before $failures
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {![$inst isPlaced]} {
    fail "macro $name is not placed"
    continue
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "macro $name at [box_microns $box] leaves the die"
  }
  foreach edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    if {$edge % $grid} {
      fail "macro $name at [box_microns $box] is off the manufacturing grid"
      break
    }
  }
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      fail "macro $name supply pin [[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
        [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
if {$failures == $before} {
  pass "macros: [llength $macros] inside the die, on the grid, apart, with their supply pins on nets"
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "grid $net: $message"
  } else {
    pass "grid $net: check_power_grid clean"
  }
}

set unpowered 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr unpowered
    }
  }
}
if {$unpowered} {
  fail "grid: $unpowered supply pins without a net"
} else {
  pass "grid: every supply pin is on a net"
}

puts "CHECKS $mode: $failures failed"
exit [expr {$failures ? 1 : 0}]
