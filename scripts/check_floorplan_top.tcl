source flow/common/kit.tcl
source flow/fdb_top/settings.tcl
source flow/fdb_top/queries.tcl

set layout [setting CHECK_DEF $top_build/7_place.def]
read_lef $kit_tech_lef
read_lef $kit_cell_lef
read_lef $bank_lef
read_def $layout
set case [setting CASE ""]
if {$case ne ""} {
  source $case
}

set block [ord::get_db_block]
set die [$block getDieArea]
set failures 0
proc center {axis box} {
  return [expr {$axis eq "x" ? ([$box xMin] + [$box xMax]) / 2.0 : ([$box yMin] + [$box yMax]) / 2.0}]
}
proc verdict {ok text} {
  global failures
  puts "[expr {$ok ? "pass" : "FAIL"}]  $text"
  if {!$ok} {
    incr failures
  }
}

# limits of the check
# The outline is about 1.25:1; the band's height may grow with its cells, so
# the ratio is held between 1.10 and 1.35.
set ratio_range {1.10 1.35}
set band_utilization_max 0.70
set reset_register_distance 50.0

# outline
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set ratio [expr {$die_width / $die_height}]
verdict [expr {$ratio >= [lindex $ratio_range 0] && $ratio <= [lindex $ratio_range 1]}] \
  [format "outline %.2f x %.2f um, %.3f:1" $die_width $die_height $ratio]

# banks: one in each quarter, the pin edge towards the band and the clock pin
# at the corner nearest the die's center
set center_x [expr {$die_width / 2}]
set center_y [expr {$die_height / 2}]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks $inst
  }
}
verdict [expr {[lsort [lmap inst $banks {$inst getName}]] eq [lsort $bank_instances]}] \
  "hardened blocks are exactly [join $bank_instances {, }]"
set quarters {u_bank0 {west north} u_bank1 {east north} u_bank2 {west south} u_bank3 {east south}}
foreach inst $banks {
  set name [$inst getName]
  if {![dict exists $quarters $name]} {
    continue
  }
  lassign [dict get $quarters $name] column row
  set box [$inst getBBox]
  set x0 [microns [$box xMin]]
  set y0 [microns [$box yMin]]
  set x1 [microns [$box xMax]]
  set y1 [microns [$box yMax]]
  set inside [expr {$x0 >= 0 && $y0 >= 0 && $x1 <= $die_width && $y1 <= $die_height}]
  set placed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  set in_quarter [expr {($column eq "west" ? $x1 <= $center_x : $x0 >= $center_x) && ($row eq "north" ? $y0 >= $center_y : $y1 <= $center_y)}]
  verdict [expr {$inside && $placed && $in_quarter}] \
    [format "%s %s at (%.2f, %.2f), %s, in the %s-%s quarter" $name [$inst getOrient] $x0 $y0 [$inst getPlacementStatus] $row $column]

  set facing_band 0
  set signal_pins 0
  set band_edge [expr {$row eq "north" ? [$box yMin] : [$box yMax]}]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    incr signal_pins
    set pin [$iterm getBBox]
    if {abs(($row eq "north" ? [$pin yMin] : [$pin yMax]) - $band_edge) <= 2 * [$block getDbUnitsPerMicron]} {
      incr facing_band
    }
  }
  verdict [expr {$signal_pins > 0 && $facing_band == $signal_pins}] \
    "$name: $facing_band of $signal_pins signal pins on the edge facing the band"

  set clock [[$inst findITerm clk] getBBox]
  set corner_x [expr {$column eq "west" ? $x1 : $x0}]
  set corner_y [expr {$row eq "north" ? $y0 : $y1}]
  set clock_distance [expr {abs([microns [center x $clock]] - $corner_x) + abs([microns [center y $clock]] - $corner_y)}]
  verdict [expr {$clock_distance <= 50.0}] \
    [format "%s: clock pin %.1f um from the corner nearest the center" $name $clock_distance]
}

# bank reset registers beside the clock pins
foreach inst $banks {
  set register [driving_register [[$inst findITerm rst_n] getNet] 3]
  set clock [[$inst findITerm clk] getBBox]
  if {$register eq ""} {
    verdict 0 "[$inst getName]: no register drives its reset"
    continue
  }
  set box [$register getBBox]
  set distance [microns [expr {abs([center x $box] - [center x $clock]) + abs([center y $box] - [center y $clock])}]]
  verdict [expr {$distance <= $reset_register_distance}] \
    [format "%s: reset register %.1f um from the clock pin (at most %.0f)" [$inst getName] $distance $reset_register_distance]
}

# band and channels
set bank [dict create]
foreach inst $banks {
  dict set bank [$inst getName] $inst
}
lassign [band_extent] band_y0 band_y1
set south_top [microns [[[dict get $bank u_bank2] getBBox] yMax]]
set north_bottom [microns [[[dict get $bank u_bank0] getBBox] yMin]]
verdict [expr {$band_y0 >= $south_top && $band_y1 <= $north_bottom}] \
  [format "rows from y %.2f to %.2f, between the banks at %.2f and %.2f" $band_y0 $band_y1 $south_top $north_bottom]
set row_span_ok 1
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] < 0 || [$box xMax] > [$die xMax]} {
    set row_span_ok 0
  }
}
verdict $row_span_ok "every row lies inside the die"
foreach {west east} {u_bank0 u_bank1 u_bank2 u_bank3} {
  lassign [channel_extent [dict get $bank $west] [dict get $bank $east]] x0 x1
  verdict [expr {$x1 - $x0 > 0 && $x1 - $x0 <= $channel_width_max}] \
    [format "channel between %s and %s %.2f um wide (at most %.1f)" $west $east [expr {$x1 - $x0}] $channel_width_max]
}
lassign [channel_extent [dict get $bank u_bank2] [dict get $bank u_bank3]] channel_x0 channel_x1

# band utilization by standard cells
set cell_area 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set cell_area [expr {$cell_area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
  }
}
set band_utilization [expr {$cell_area / ($die_width * ($band_y1 - $band_y0))}]
verdict [expr {$band_utilization <= $band_utilization_max}] \
  [format "band utilization %.1f%% (at most %.0f%%)" [expr {100 * $band_utilization}] [expr {100 * $band_utilization_max}]]

# pins
set corridors [dict create]
foreach name $bank_instances {
  dict set corridors $name [bank_corridor [dict get $bank $name] $bus_layer]
}
set pin_rules [list \
  {rx_*} left band {} \
  {tx_* egress_*} right band {} \
  {host_* clk rst_n test_mode scan_*} bottom channel {} \
  {fbs_in} top u_bank0 $bus_layer \
  {fbn_out} top u_bank1 $bus_layer \
  {fbs_out} bottom u_bank2 $bus_layer \
  {fbn_in} bottom u_bank3 $bus_layer]
proc pin_side {box die} {
  set distances [list left [expr {[$box xMin] - [$die xMin]}] right [expr {[$die xMax] - [$box xMax]}] \
    bottom [expr {[$box yMin] - [$die yMin]}] top [expr {[$die yMax] - [$box yMax]}]]
  return [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
}
set checked {}
foreach {patterns side span layer} $pin_rules {
  set count 0
  set wrong {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set bus [regsub {\[.*} $name ""]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $bus]} {
        set matched 1
      }
    }
    if {!$matched || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    dict set checked $name 1
    incr count
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1} {
      lappend wrong "$name has [llength $bpins] pins"
      continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set x [microns [center x $box]]
    set y [microns [center y $box]]
    set ok [expr {[pin_side $box $die] eq $side}]
    switch $span {
      band { set ok [expr {$ok && $y >= $band_y0 && $y <= $band_y1}] }
      channel { set ok [expr {$ok && $x > $channel_x0 && $x < $channel_x1}] }
      default {
        lassign [dict get $corridors $span] x0 x1
        set ok [expr {$ok && $x > $x0 && $x < $x1}]
      }
    }
    if {$layer ne "" && [[$box getTechLayer] getName] ne $layer} {
      set ok 0
    }
    if {!$ok} {
      lappend wrong [format "%s at (%.2f, %.2f) on %s" $name $x $y [[$box getTechLayer] getName]]
    }
  }
  verdict [expr {$count > 0 && [llength $wrong] == 0}] \
    "$count pins of [join $patterns {, }] on the $side edge[expr {$span eq {} ? {} : ", within the $span[expr {[string match u_* $span] ? { corridor} : {}}]"}][expr {$layer eq {} ? {} : " on $layer"}][expr {[llength $wrong] ? ": [lrange $wrong 0 4]" : ""}]"
}
set unchecked {}
set top_layer_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $checked [$bterm getName]]} {
    lappend unchecked [$bterm getName]
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "TopMetal2"} {
        lappend top_layer_pins [$bterm getName]
      }
    }
  }
}
verdict [expr {[llength $unchecked] == 0}] "every signal pin has a side[expr {[llength $unchecked] ? ": [lrange $unchecked 0 4] have none" : ""}]"
verdict [expr {[llength $top_layer_pins] == 0}] "no signal pin on TopMetal2"

# corridors wide enough for the bus to route clean
foreach name $bank_instances {
  set gcells [corridor_gcells [dict get $corridors $name] [expr {[[[[ord::get_db] getTech] findLayer $bus_layer] getPitch] / double([$block getDbUnitsPerMicron])}]]
  set fill [expr {$bus_width / double($gcells * $bus_per_gcell)}]
  lassign [dict get $corridors $name] x0 x1
  verdict [expr {$fill <= $bus_gcell_fill_max}] \
    [format "%s: corridor %.2f um wide, the bus at %.0f%% of its gcells (at most %.0f%%)" $name [expr {$x1 - $x0}] [expr {100 * $fill}] [expr {100 * $bus_gcell_fill_max}]]
}

# each bus runs straight from pin to pin
foreach {input output} {fbs_in fbs_out fbn_in fbn_out} {
  set offsets 0
  foreach bterm [$block getBTerms] {
    if {[regexp "^$input\\\[(\[0-9\]+)\\\]$" [$bterm getName] -> bit]} {
      set other [$block findBTerm "$output\[$bit\]"]
      set a [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
      set b [lindex [[lindex [$other getBPins] 0] getBoxes] 0]
      if {[center x $a] != [center x $b]} {
        incr offsets
      }
    }
  }
  verdict [expr {$offsets == 0}] "$input and $output bits share their x ($offsets differ)"
}

# stations under their corridors, in the band
set column_banks {west,north u_bank0 east,north u_bank1 west,south u_bank2 east,south u_bank3}
foreach {station where} $stations {
  set corridor_bank [dict get $column_banks "[dict get $where column],[dict get $where side]"]
  lassign [dict get $corridors $corridor_bank] x0 x1
  set flops 0
  set outside 0
  foreach inst [$block getInsts] {
    if {[string match "${station}\[./\]*" [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
      incr flops
      set box [$inst getBBox]
      set bus_pin [expr {[string match *_in [dict get $where bus]] ? "D" : "Q"}]
      set x [microns [center x [[$inst findITerm $bus_pin] getBBox]]]
      if {$x < $x0 || $x > $x1 || [microns [$box yMin]] < $band_y0 || [microns [$box yMax]] > $band_y1} {
        incr outside
      }
    }
  }
  verdict [expr {$flops == $bus_width && $outside == 0}] \
    "$station: $flops registers, $outside with their bus pin outside the band under the corridor of $corridor_bank"
}

# layers: the flow's settings and the supply on TopMetal2; routed wires are
# held to the layers by the sign-off's routing check
verdict [expr {[lindex [split $signal_layers -] end] eq "TopMetal1" && [lindex [split $clock_layers -] end] eq "TopMetal1"}] \
  "signal and clock layers end at TopMetal1 ($signal_layers, $clock_layers)"
set supply_on_top 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] == 0 && [[$sbox getTechLayer] getName] eq "TopMetal2"} {
          incr supply_on_top
        }
      }
    }
  }
}
verdict [expr {$supply_on_top > 0}] "the supply grid has $supply_on_top straps on TopMetal2"

# antenna diodes at the banks' inputs and the stations' bus inputs
set protected {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $antenna_master} {
    set net [[$inst findITerm A] getNet]
    if {$net ne "NULL"} {
      dict set protected [$net getName] 1
    }
  }
}
set bare {}
set inputs 0
foreach inst $banks {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      incr inputs
      if {![dict exists $protected [$net getName]]} {
        lappend bare "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
verdict [expr {$inputs > 0 && [llength $bare] == 0}] \
  "$inputs bank inputs have a diode[expr {[llength $bare] ? ", [llength $bare] have none: [lrange $bare 0 4]" : ""}]"
set bare {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(fbs_in|fbn_in)\[} [$bterm getName]] && ![dict exists $protected [[$bterm getNet] getName]]} {
    lappend bare [$bterm getName]
  }
}
verdict [expr {[llength $bare] == 0}] "every bus input has a diode at its station[expr {[llength $bare] ? ": [lrange $bare 0 4] have none" : ""}]"

# scan chains of the top, traced from pin to pin through buffers
proc chain_loads {net} {
  set found {}
  set todo [list $net]
  set seen {}
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_*_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend todo [$out getNet]
          }
        }
      }
    }
  }
  return $found
}
proc matches_chain_end_avoid {name} {
  foreach pattern $::scan_chain_end_avoid {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
set scan_flop_count 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flop_count
  }
}
set on_chain {}
set lengths {}
set chain_faults {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bterm [$block findBTerm "scan_top_in\[$chain\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set length 0
  set end ""
  set last ""
  while {$net ne "NULL"} {
    set loads [chain_loads $net]
    set flops [lsearch -all -inline -index 0 $loads flop]
    set ports [lsearch -all -inline -index 0 $loads port]
    if {[llength $flops] == 1 && [llength $ports] == 0} {
      set flop [lindex $flops 0 1]
      if {[dict exists $on_chain [$flop getName]]} {
        lappend chain_faults "chain $chain meets [$flop getName] twice"
        break
      }
      dict set on_chain [$flop getName] $chain
      incr length
      set last [$flop getName]
      set net [[$flop findITerm Q] getNet]
    } elseif {[llength $flops] == 0 && [llength $ports] == 1} {
      set end [lindex $ports 0 1]
      break
    } else {
      lappend chain_faults "chain $chain forks or stops after $length flops, at net [$net getName] ([llength $flops] scan inputs, [llength $ports] ports)"
      break
    }
  }
  if {$end ne "scan_top_out\[$chain\]"} {
    lappend chain_faults "chain $chain ends at '$end'"
  }
  if {[matches_chain_end_avoid $last]} {
    lappend chain_faults "chain $chain ends on $last"
  }
  lappend lengths $length
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
verdict [expr {[llength $chain_faults] == 0 && [dict size $on_chain] == $scan_flop_count && $scan_flop_count > 0 && $spread <= 1}] \
  "top chains $lengths hold [dict size $on_chain] of $scan_flop_count scan flops[expr {[llength $chain_faults] ? ": [lrange $chain_faults 0 3]" : ""}]"
proc source_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set next [[$inst findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}
set bank_scan_faults {}
foreach inst $banks {
  set number [string range [$inst getName] end end]
  for {set bit 0} {$bit < 4} {incr bit} {
    set in [[$inst findITerm "scan_in\[$bit\]"] getNet]
    set out [[$inst findITerm "scan_out\[$bit\]"] getNet]
    if {$in eq "NULL" || [source_port $in] ne "scan_bank_in\[$bit\]"} {
      lappend bank_scan_faults "[$inst getName]/scan_in\[$bit\]"
    }
    if {$out eq "NULL" || [lsearch -exact [lmap p [chain_loads $out] {lindex $p 1}] "scan_bank${number}_out\[$bit\]"] < 0} {
      lappend bank_scan_faults "[$inst getName]/scan_out\[$bit\]"
    }
  }
}
verdict [expr {[llength $bank_scan_faults] == 0}] \
  "bank chains reach scan_bank_in and scan_bankN_out[expr {[llength $bank_scan_faults] ? ": [lrange $bank_scan_faults 0 4] do not" : ""}]"

if {$failures} {
  puts "FLOORPLAN TOP CHECK FAIL ($failures)"
  exit 1
}
puts "FLOORPLAN TOP CHECK PASS"
