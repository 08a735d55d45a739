source flow/common/kit.tcl
source flow/fdb_bank/settings.tcl

set passed 0
set failed 0

proc judge {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "ok    $name: $detail"
  } else {
    incr ::failed
    puts "FAIL  $name: $detail"
  }
}

proc um {dbu_value} {
  return [expr {$dbu_value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc limits_value {file table key} {
  set section ""
  set channel [open $file]
  set value ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*\[([^\]]+)\]} $line -> section]} {
      continue
    }
    if {$section eq $table && [regexp "^\\s*$key\\s*=\\s*\"(\[^\"\]*)\"" $line -> value]} {
      break
    }
  }
  close $channel
  if {$value eq ""} {
    error "$file has no $key under \[$table\]"
  }
  return $value
}

proc layer_level {name} {
  return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}

proc box_overlaps {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

source flow/common/floorplan.tcl
source flow/common/scan.tcl

set floorplan_def [setting FLOORPLAN_DEF $bank_build/2_floorplan.def]
set placed_def [setting PLACED_DEF $bank_build/7_place.def]
set limits_file signoff/fdb_bank.limits.toml
foreach file [list $floorplan_def $placed_def $limits_file] {
  if {![file exists $file]} {
    puts "FAIL  inputs: $file is missing"
    exit 1
  }
}
set routing_top [limits_value $limits_file routing top_layer]
set supply_top [limits_value $limits_file routing top_supply_layer]

read_lef $kit_tech_lef
read_lef $kit_cell_lef
read_lef [kit_sram_lef $sram_master]
foreach file [kit_libraries slow {}] {
  read_liberty $file
}

# masters of the floorplan's components, that is of the synthesized netlist
# before scan and repairs.
proc floorplan_masters {file} {
  set channel [open $file]
  set masters {}
  set inside 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^COMPONENTS} $line]} {
      set inside 1
    } elseif {[regexp {^END COMPONENTS} $line]} {
      break
    } elseif {$inside && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
      dict incr masters $master
    }
  }
  close $channel
  return $masters
}

read_def $placed_def
set case [setting CASE ""]
if {$case ne ""} {
  puts "note  case $case"
  source $case
}
set block [ord::get_db_block]
set db [ord::get_db]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_um2 [expr {[um [$core dx]] * [um [$core dy]]}]

# utilization
set cells 0
set macros 0
dict for {name count} [floorplan_masters $floorplan_def] {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    judge utilization 0 "the floorplan names $name, which no LEF holds"
    continue
  }
  set area [expr {$count * [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macros [expr {$macros + $area}]
  } else {
    set cells [expr {$cells + $area}]
  }
}
set utilization [expr {100.0 * ($cells + $macros) / $core_um2}]
judge utilization [expr {abs($utilization - $target_utilization) <= 1.0 && $target_utilization == 52}] \
  [format "%.1f%% of the core at the floorplan (cells %.0f, macros %.0f, core %.0f um2), target 52 +- 1" \
    $utilization $cells $macros $core_um2]
set placed_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    set placed_cells [expr {$placed_cells + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
  }
}
puts [format "note  utilization of the placed layout: %.1f%% (cells %.0f um2, no fillers)" \
  [expr {100.0 * ($placed_cells + $macros) / $core_um2}] $placed_cells]

# macros
set column {}
foreach {name facing} $macro_column {
  set found [insts_of_master $sram_master "${name}\[./\]*"]
  if {[llength $found] != 1} {
    judge macro:$name 0 "expected one $sram_master under $name, found [llength $found]"
    continue
  }
  set inst [lindex $found 0]
  set box [$inst getBBox]
  set side [macro_pin_side $inst]
  judge macro:$name [expr {$side eq $facing && [$inst getPlacementStatus] in {FIRM FIXED LOCKED}}] \
    [format "%s at (%.2f %.2f), pins face %s (wanted %s), %s" [$inst getOrient] [um [$box xMin]] [um [$box yMin]] \
      $side $facing [$inst getPlacementStatus]]
  lappend column $inst
}
set srams [insts_of_master $sram_master]
judge macros [expr {[llength $srams] == 3 && [llength $column] == 3}] "[llength $srams] of $sram_master, three wanted"
if {[llength $column] == 3} {
  lassign $column image0 image1 table
  set west [lsort -unique [lmap inst $column {[$inst getBBox] xMin}]]
  judge macro:column [expr {[llength $west] == 1 && abs([um [lindex $west 0]] - [um [$core xMin]]) < 0.01 \
      && [um [$core yMax]] - [um [[$image0 getBBox] yMax]] < 3.78}] \
    "one column on the west and north core edges, west edges at [lmap x $west {um $x}] um"
  set channel [um [expr {[[$image0 getBBox] yMin] - [[$image1 getBBox] yMax]}]]
  judge macro:channel [expr {$channel >= 60.0 && $channel <= 80.0}] \
    [format "%.2f um between the image SRAMs' pin edges, about 70 wanted" $channel]
  judge macro:order [expr {[[$image1 getBBox] yMin] >= [[$table getBBox] yMax] \
      && [um [[$table getBBox] yMin]] - [um [$core yMin]] > 100.0}] \
    [format "table below image1, logic strip of %.1f um under the table" [um [expr {[[$table getBBox] yMin] - [$core yMin]}]]]
}
set overlaps 0
foreach a $srams {
  foreach b $srams {
    if {$a ne $b && [box_overlaps [$a getBBox] [$b getBBox]]} {
      incr overlaps
    }
  }
}
judge macro:overlap [expr {$overlaps == 0}] "$overlaps overlapping pairs"

# read-data capture registers beside their pins
set far {}
set captured 0
set read_pins 0
foreach sram $srams {
  foreach iterm [$sram getITerms] {
    if {![string match {A_DOUT*} [[$iterm getMTerm] getName]]} {
      continue
    }
    incr read_pins
    if {[$iterm getNet] eq "NULL"} {
      lappend far "[$sram getName]/[[$iterm getMTerm] getName] (open)"
      continue
    }
    set pin [$iterm getBBox]
    set register ""
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "D"} {
        set register [$load getInst]
      }
    }
    if {$register eq ""} {
      lappend far "[$sram getName]/[[$iterm getMTerm] getName] (none)"
      continue
    }
    incr captured
    set box [$register getBBox]
    set distance [um [expr {abs(([$box xMin] + [$box xMax]) / 2 - ([$pin xMin] + [$pin xMax]) / 2) \
      + abs(([$box yMin] + [$box yMax]) / 2 - ([$pin yMin] + [$pin yMax]) / 2)}]]
    if {$distance > $macro_halo + 20.0} {
      lappend far "[$register getName] ([format %.1f $distance] um)"
    }
  }
}
judge capture [expr {[llength $far] == 0 && $captured == $read_pins && $read_pins > 0}] \
  "$captured registers on $read_pins read-data pins, [llength $far] over [expr {$macro_halo + 20.0}] um from their pin [lrange $far 0 3]"

# keep-outs
set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron]) - 1}]
set intruders {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore]} {
    continue
  }
  set box [$inst getBBox]
  foreach sram $srams {
    set keep [$sram getBBox]
    set around [odb::Rect x [expr {[$keep xMin] - $halo}] [expr {[$keep yMin] - $halo}] \
      [expr {[$keep xMax] + $halo}] [expr {[$keep yMax] + $halo}]]
    if {[box_overlaps $box $around]} {
      lappend intruders [$inst getName]
    }
  }
}
judge keepout [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells within $macro_halo um of an SRAM [lrange $intruders 0 4]"

# corridor
lassign $corridor corridor_x0 corridor_x1
set bus_width [expr {136 * 3.28}]
judge corridor:setting [expr {$corridor_x1 - $corridor_x0 >= $bus_width}] \
  [format "%.2f um wide, %.2f needed for 136 TopMetal1 tracks" [expr {$corridor_x1 - $corridor_x0}] $bus_width]
if {[llength $column] == 3} {
  set column_box [$image0 getBBox]
  judge corridor:over_column [expr {$corridor_x0 >= [um [$column_box xMin]] && $corridor_x1 <= [um [$column_box xMax]]}] \
    [format "corridor %.2f to %.2f um, column %.2f to %.2f um" $corridor_x0 $corridor_x1 \
      [um [$column_box xMin]] [um [$column_box xMax]]]
}
set in_corridor 0
set west_straps 0
set east_straps 0
set above_supply 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[$layer getRoutingLevel] > [layer_level $supply_top]} {
        incr above_supply
      }
      if {[$layer getName] ne "TopMetal1"} {
        continue
      }
      if {[um [$box xMax]] > $corridor_x0 && [um [$box xMin]] < $corridor_x1} {
        incr in_corridor
      } elseif {[um [$box xMax]] <= $corridor_x0 && [um [$box getDY]] > 0.5 * [um [$core dy]]} {
        incr west_straps
      } elseif {[um [$box getDY]] > 0.5 * [um [$core dy]]} {
        incr east_straps
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "TopMetal1" \
          && [um [$box xMax]] > $corridor_x0 && [um [$box xMin]] < $corridor_x1} {
        incr in_corridor
      }
    }
  }
}
judge corridor:free [expr {$in_corridor == 0}] "$in_corridor TopMetal1 shapes between $corridor_x0 and $corridor_x1 um"
judge corridor:straps [expr {$west_straps >= 2 && $east_straps >= 2}] \
  "TopMetal1 straps: $west_straps west and $east_straps east of the corridor"
judge supply:top_layer [expr {$above_supply == 0}] "$above_supply supply shapes above $supply_top"
foreach sram $srams {
  set joined 0
  set sram_box [$sram getBBox]
  foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] && [box_overlaps $box $sram_box]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          if {[[$via getBottomLayer] getName] eq "Metal4" && [[$via getTopLayer] getName] eq "Metal5"} {
            incr joined
          }
        }
      }
    }
  }
  judge supply:[$sram getName] [expr {$joined > 0}] "$joined Metal4 to Metal5 vias over the macro"
}

# pins
set die_x0 [um [$die xMin]]
set die_x1 [um [$die xMax]]
set die_y0 [um [$die yMin]]
proc pin_place {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    return {}
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] \
    [[$box getTechLayer] getName]]
}
set groups {}
dict set groups response [port_bits rsp_*]
set request_buses [lsort -unique [lmap bit [port_bits req_*] {regsub {\[.*} $bit ""}]]
for {set requester 0} {$requester < $requesters} {incr requester} {
  set group {}
  foreach bus $request_buses {
    set bits [port_bits $bus]
    set width [expr {[llength $bits] / $requesters}]
    lappend group {*}[lrange $bits [expr {$requester * $width}] [expr {($requester + 1) * $width - 1}]]
  }
  dict set groups requester$requester $group
}
set misplaced {}
set spans {}
set crossbar_x {}
dict for {group ports} $groups {
  set xs {}
  foreach port $ports {
    lassign [pin_place $port] x y layer
    if {$x eq "" || abs($y - $die_y0) > 1.0 || $layer ni {Metal2 Metal4}} {
      lappend misplaced "$port ($x $y $layer)"
    } else {
      lappend xs $x
      lappend crossbar_x $x
    }
  }
  if {[llength $xs] > 0} {
    lappend spans [list $group [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
  }
}
judge pins:crossbar_side [expr {[llength $misplaced] == 0 && $pin_edge eq "bottom"}] \
  "[llength $misplaced] crossbar pins off the south edge or off Metal2 and Metal4 [lrange $misplaced 0 3], settings edge $pin_edge"
set interleaved {}
foreach a $spans {
  foreach b $spans {
    if {[lindex $a 0] ne [lindex $b 0] && [lindex $a 1] <= [lindex $b 2] && [lindex $b 1] <= [lindex $a 2]} {
      lappend interleaved "[lindex $a 0]/[lindex $b 0]"
    }
  }
}
judge pins:groups [expr {[llength $interleaved] == 0 && [llength $spans] == $requesters + 1}] \
  "[llength $spans] groups, overlapping pairs: [lrange $interleaved 0 3]"
set centre_x [expr {($die_x0 + $die_x1) / 2}]
set mean_x [expr {[llength $crossbar_x] ? [tcl::mathop::+ {*}$crossbar_x] / [llength $crossbar_x] : 0}]
judge pins:toward_center [expr {$mean_x > $centre_x}] \
  [format "crossbar pins centred at x %.1f um, east of the die's center at %.1f" $mean_x $centre_x]
lassign [pin_place clk] clock_x clock_y clock_layer
judge pins:clock [expr {$clock_x ne "" && abs($clock_y - $die_y0) <= 1.0 && $die_x1 - $clock_x <= 20.0}] \
  "clk at ($clock_x $clock_y) on $clock_layer, wanted on the south edge within 20 um of the south-east corner"
set far {}
foreach port [concat [port_bits rst_n] [port_bits scan_*]] {
  lassign [pin_place $port] x y
  if {$x eq "" || abs($y - $die_y0) > 1.0 || abs($x - $clock_x) > 50.0} {
    lappend far $port
  }
}
judge pins:control [expr {[llength $far] == 0}] "[llength $far] reset and scan pins over 50 um from clk [lrange $far 0 3]"
set high {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [layer_level $routing_top]} {
        lappend high [$bterm getName]
      }
    }
  }
}
judge pins:layers [expr {[llength $high] == 0}] "[llength $high] signal pins above $routing_top"

# chains
set flops {}
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[$inst findITerm SCD] ne "NULL"} {
    dict set flops [$inst getName] 0
  } elseif {[dict exists $scan_flops $master]} {
    lappend plain [$inst getName]
  }
}
judge scan:swapped [expr {[llength $plain] == 0 && [dict size $flops] > 0}] \
  "[dict size $flops] scan flops, [llength $plain] flops without scan [lrange $plain 0 3]"
set feeds {}
foreach name [dict keys $flops] {
  set net [[[$block findInst $name] findITerm SCD] getNet]
  if {$net ne "NULL"} {
    set source [lindex [net_source $net] 0]
    if {$source ne ""} {
      dict lappend feeds $source $name
    }
  }
}
set lengths {}
set broken {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length 0
  set at "scan_in\[$chain\]"
  while {[dict exists $feeds $at]} {
    set next [dict get $feeds $at]
    if {[llength $next] != 1 || [dict get $flops [lindex $next 0]]} {
      lappend broken "chain $chain forks or loops after $at"
      break
    }
    set at [lindex $next 0]
    dict set flops $at 1
    incr length
  }
  set out [[$block findBTerm "scan_out\[$chain\]"] getNet]
  if {$out eq "NULL" || [lindex [net_source $out] 0] ne $at} {
    lappend broken "chain $chain does not reach scan_out\[$chain\] after $length flops"
  }
  if {[matches_any $at $scan_end_avoid]} {
    lappend broken "chain $chain ends on $at"
  }
  lappend lengths $length
}
set loose [llength [lsearch -all [dict values $flops] 0]]
set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : 0}]
judge scan:chains [expr {[llength $broken] == 0 && $loose == 0 && $spread <= 1 && $scan_chains == 4}] \
  "lengths $lengths, $loose flops on no chain, [lrange $broken 0 3]"
set off_enable {}
set depth 0
foreach inst [$block getInsts] {
  set pin [$inst findITerm SCE]
  if {$pin eq "NULL"} {
    continue
  }
  lassign [expr {[$pin getNet] eq "NULL" ? {"" 0} : [net_source [$pin getNet]]}] source inversions
  if {$source ne "scan_en" || $inversions % 2} {
    lappend off_enable [$inst getName]
  }
  set depth [expr {max($depth, $inversions)}]
}
set gates [llength [insts_of_master sg13g2_slgcp_1]]
judge scan:enable [expr {[llength $off_enable] == 0}] \
  "[llength $off_enable] scan flops or clock gates ($gates gates) with SCE off scan_en [lrange $off_enable 0 3], up to $depth inverters deep"
set tree_nets 0
set widest 0
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  incr tree_nets
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
      if {[is_repeater [$iterm getInst]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  set widest [expr {max($widest, $loads)}]
}
judge scan:enable_tree [expr {$tree_nets > 1 && $widest <= 8}] \
  "scan_en spreads over $tree_nets nets of buffers and inverters, at most $widest loads a net (the library's fanout limit is 8)"

# routing layers
regexp {^(\S+)-(\S+)$} $signal_layers -> signal_bottom signal_top
regexp {^(\S+)-(\S+)$} $clock_layers -> clock_bottom clock_top
judge routing:settings [expr {$signal_top eq $routing_top && [layer_level $clock_top] <= [layer_level $routing_top] \
    && [layer_level $signal_bottom] >= 1}] \
  "signal $signal_layers, clock $clock_layers, top layer $routing_top"
set wired_above 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > [layer_level $routing_top]} {
      incr wired_above
    }
  }
}
judge routing:wires [expr {$wired_above == 0}] "$wired_above signal wire shapes above $routing_top"

puts "floorplan check: $passed passed, $failed failed"
exit [expr {$failed > 0}]
