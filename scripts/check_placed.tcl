set faults 0
proc fault {text} {
  puts "FAULT $text"
  incr ::faults
}

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_INPUT)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# constraints: every endpoint timed in each mode
foreach sdc $::env(CHECK_SDC) {
  read_sdc $sdc
  with_output_to_variable setup { check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops -generated_clocks }
  if {[string trim $setup] ne ""} {
    fault "$sdc: check_setup\n$setup"
  }
}

# macros: placed on the grid, inside the core, apart from one another
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED}} {
    fault "macro $name is [$inst getPlacementStatus]"
    continue
  }
  set box [$inst getBBox]
  foreach coordinate [list [$box xMin] [$box yMin]] {
    if {$coordinate % $grid != 0} {
      fault "macro $name at [expr {[$box xMin] / double($dbu)}], [expr {[$box yMin] / double($dbu)}] is off the manufacturing grid"
      break
    }
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault "macro $name lies outside the core"
  }
  foreach other $macros {
    lassign $other other_name x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      fault "macros $name and $other_name overlap"
    }
  }
  lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "macros checked: [llength $macros]"

# supplies: every supply pin on a supply net, and each supply net in one piece
set supply_nets {}
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      if {$open_pins < 20} {
        fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
      }
      incr open_pins
    } elseif {[$net getName] ni $supply_nets} {
      lappend supply_nets [$net getName]
    }
  }
}
if {$open_pins > 0} {
  fault "$open_pins supply pins are not on a supply net"
}
if {[llength $supply_nets] == 0} {
  fault "no supply net"
}
foreach net $supply_nets {
  if {[catch {check_power_grid -net $net} message]} {
    fault "supply net $net: $message"
  }
}

if {$faults == 0} {
  puts "PLACED CHECK PASS"
} else {
  puts "PLACED CHECK FAIL: $faults faults"
}
