# replaces each flop of the map (plain master, scan master) by its scan twin
# under the same name and nets, with SCE on the enable net. SCD stays open
# until the chains are stitched.
proc scan_swap {flop_map enable_net_name} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [$block findNet $enable_net_name]
  if {$enable eq "NULL"} {
    error "no net $enable_net_name"
  }
  set flops {}
  foreach inst [$block getInsts] {
    if {[dict exists $flop_map [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  foreach inst $flops {
    set name [$inst getName]
    set scan_master [$db findMaster [dict get $flop_map [[$inst getMaster] getName]]]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $enable
  }
  return [llength $flops]
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc is_repeater {inst} {
  set lib_cell [get_lib_cells -quiet [[$inst getMaster] getName]]
  if {$lib_cell eq ""} {
    return 0
  }
  return [expr {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]}]
}

# the input port or the cell that feeds a net through buffers and inverters,
# with the number of inversions on the way.
proc net_source {net} {
  set inversions 0
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inversions]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list "" $inversions]
    }
    set inst [$driver getInst]
    if {![is_repeater $inst]} {
      return [list [$inst getName] $inversions]
    }
    if {[get_property [get_lib_cells [[$inst getMaster] getName]] is_inverter]} {
      incr inversions
    }
    set input "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "NULL"} {
      return [list "" $inversions]
    }
    set net $input
  }
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# removes the cells that drove a net which has lost all its loads, and the
# cells behind them that are left without loads in turn.
proc sweep_driver {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "NULL"} {
      return
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    if {[llength $inputs] != 1} {
      return
    }
    set net [lindex $inputs 0]
  }
}

# stitches every flop with an SCD pin into equal chains by location: the flops
# follow a serpentine over horizontal bands from the south edge up, and the
# order is cut into as many pieces as there are chains. A flop that matches
# one of the avoid patterns never ends a chain.
proc scan_stitch {in_port out_port chains band_height avoid_patterns} {
  set block [ord::get_db_block]
  set band [expr {round($band_height * [$block getDbUnitsPerMicron])}]
  set flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
      lassign [inst_center $inst] x y
      set row [expr {$y / $band}]
      set key [expr {$row % 2 ? -$x : $x}]
      lappend flops [list $row $key $inst]
    }
  }
  set order [lmap flop [lsort -integer -index 0 [lsort -integer -index 1 $flops]] {lindex $flop 2}]
  set count [llength $order]
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set members [lrange $order $first $last]
    for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
      if {![matches_any [[lindex $members $index] getName] $avoid_patterns]} {
        break
      }
    }
    if {$index < 0} {
      error "chain $chain holds only flops that may not end a chain"
    }
    set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]
    set scan_in [$block findBTerm "$in_port\[$chain\]"]
    set scan_out [$block findBTerm "$out_port\[$chain\]"]
    set previous [$scan_in getNet]
    foreach flop $members {
      [$flop findITerm SCD] connect $previous
      set previous [output_net $flop Q]
    }
    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    sweep_driver $old
    lappend lengths [llength $members]
  }
  return $lengths
}
