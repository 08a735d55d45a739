source flow/common/kit.tcl
source flow/fdb_top/settings.tcl
source flow/fdb_top/queries.tcl

read_lef $kit_tech_lef
read_lef $kit_cell_lef
read_lef $bank_lef
read_liberty [lindex [kit_libraries slow {}] 0]
read_liberty $bank_lib_slow
read_db $stage_input
read_sdc $top_sdc
kit_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
puts "bus nets held to $bus_layer: [keep_bus_on_layer $bus_layer]"

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [band_extent] band_y0 band_y1

# port buffers
# Every port but the clock and the bus has one buffer between it and the
# logic, held against repair together with the net between them: the
# buffering of synthesis and of buffer_ports left ports that drove logic
# again after repair. A buffer that already stands alone on its port is
# kept, and moved beside the port like a new one: a kept buffer_1 left in the
# band's center drove 1.6 mm of wire to its pin at 384 fF. The stations' port
# buffers stand in the floorplan.
set buffer_master [$db findMaster $port_buffer]
set row_dbu [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]
proc hold_beside_port {buffer bterm} {
  global core band_y0 band_y1 dbu row_dbu
  set box [$bterm getBBox]
  set width [[$buffer getMaster] getWidth]
  set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max([$box yCenter], round($band_y0 * $dbu)), round($band_y1 * $dbu) - $row_dbu)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  [$bterm getNet] setDoNotTouch 1
}
set kept 0
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq "clk" || [regexp {^fb[sn]_} [$bterm getName]]} {
    continue
  }
  set iterms [$net getITerms]
  set first [[lindex $iterms 0] getInst]
  if {[llength $iterms] == 1 && [string match sg13g2_buf_* [[$first getMaster] getName]]} {
    hold_beside_port $first $bterm
    incr kept
    continue
  }
  set inner [odb::dbNet_create $block "port_net_$added"]
  foreach iterm $iterms {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm connect $inner
    $inst setDoNotTouch $held
  }
  set buffer [odb::dbInst_create $block $buffer_master "port_buffer_$added"]
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm X] connect $net
  }
  hold_beside_port $buffer $bterm
  incr added
}
puts "port buffers: $kept kept from synthesis, $added added"

# The stations' registers have no reset, so one tie cell held the reset pins
# of all 272 that are held in place, at 5.6 ns of slew; each gets its own.
repair_tie_fanout -dont_touch_loads

# electrical repair, the scan enable's tree among it, and setup on the
# placed wires; the host ports' paths up the south channel missed by up to
# 0.6 ns at global route behind the weak buffers of the electrical repair
# The scan enable is constant in both modes, so the timer gives its tree no
# slew; sign-off still found nine of its pins at 2.69 ns against 2.51 ns.
# Its case analysis is lifted for the electrical repair.
unset_case_analysis [get_ports scan_en]
repair_design -case_ports -cap_margin $cap_margin -slew_margin $slew_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup

# antenna protection
# The bank's abstract states no antenna areas, so the router cannot see what
# its pins add. A diode stands beside every bank input, in the band's row at
# the pin, and beside every gate that a bank output drives. The input legs
# of the bus get theirs in the floorplan.
set diode [$db findMaster $antenna_master]
set diodes 0
proc add_diode {net x y} {
  global block diode diodes
  set inst [odb::dbInst_create $block $diode "antenna_$diodes"]
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr diodes
}

foreach name $bank_instances {
  set bank [$block findInst $name]
  foreach iterm [$bank getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set x [[$iterm getBBox] xCenter]
    if {[$iterm isInputSignal]} {
      set y [[$iterm getBBox] yCenter]
      set y [expr {min(max($y, round($band_y0 * $dbu)), round($band_y1 * $dbu) - $row_dbu)}]
      add_diode $net $x $y
    } else {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lassign [[$load getInst] getLocation] x y
          add_diode $net $x $y
        }
      }
    }
  }
}
set bank_diodes $diodes
global_connect
puts "antenna diodes: $bank_diodes at the banks"

# legal places
detailed_placement
check_placement

# judgement at placement
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area

global_route -congestion_report_file $reports/congestion_place.rpt -allow_congestion -verbose

# Routes across the band's center line, where the crossbar's wires pass, and
# across the middle of each channel, counted from the global route's guides
# on the layers that run across the line.
proc line_crossings {direction position lower upper} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set at [expr {round($position * $dbu)}]
  set crossings {}
  foreach net [$block getNets] {
    set layers {}
    foreach guide [$net getGuides] {
      set layer [$guide getLayer]
      set box [$guide getBox]
      if {$direction eq "vertical"} {
        set across [expr {[$box xMin] < $at && [$box xMax] > $at && [$box yMin] >= $lower * $dbu && [$box yMax] <= $upper * $dbu}]
      } else {
        set across [expr {[$box yMin] < $at && [$box yMax] > $at && [$box xMin] >= $lower * $dbu && [$box xMax] <= $upper * $dbu}]
      }
      if {$across && [$layer getDirection] ne [string toupper $direction]} {
        dict set layers [$layer getName] 1
      }
    }
    foreach layer [dict keys $layers] {
      dict incr crossings $layer
    }
  }
  return $crossings
}
proc tracks_across {layer_name length} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  return [expr {int($length / ([$layer getPitch] / double([[ord::get_db_block] getDbUnitsPerMicron])))}]
}
set banks [lmap name $bank_instances {$block findInst $name}]
lassign [channel_extent [lindex $banks 0] [lindex $banks 1]] channel_x0 channel_x1
set center_x [expr {($channel_x0 + $channel_x1) / 2.0}]
set bank_height [microns [[[lindex $banks 2] getBBox] dy]]
set die_y1 [microns [[$block getDieArea] yMax]]
set lines [list \
  "band center line" vertical $center_x $band_y0 $band_y1 {Metal3 Metal5} \
  "south channel" horizontal [expr {$bank_height / 2}] $channel_x0 $channel_x1 {Metal2 Metal4 TopMetal1} \
  "north channel" horizontal [expr {$die_y1 - $bank_height / 2}] $channel_x0 $channel_x1 {Metal2 Metal4 TopMetal1}]
set crossing_report [open $reports/crossings_place.rpt w]
foreach {name direction position lower upper layers} $lines {
  set crossings [line_crossings $direction $position $lower $upper]
  set wires 0
  set tracks 0
  foreach layer $layers {
    set count [expr {[dict exists $crossings $layer] ? [dict get $crossings $layer] : 0}]
    set capacity [tracks_across $layer [expr {$upper - $lower}]]
    set wires [expr {$wires + $count}]
    set tracks [expr {$tracks + $capacity}]
    puts $crossing_report [format "%-17s %-10s %5d wires on %5d tracks" $name $layer $count $capacity]
  }
  set line [format "%-17s %-10s %5d wires on %5d tracks (%.0f%%)" $name all $wires $tracks [expr {100.0 * $wires / $tracks}]]
  puts $crossing_report $line
  puts $line
}
close $crossing_report

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -format end > $reports/endpoints_place.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 3 > $reports/paths_place.rpt

write_db $stage_output
