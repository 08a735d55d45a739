proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Widest stretch of x, in the master's own coordinates (dbu), that no shape
# of the layer covers.
proc master_gap {master layer_name} {
  set spans {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer_name} {
          lappend spans [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer_name} {
      lappend spans [list [$box xMin] [$box xMax]]
    }
  }
  set gap {0 0}
  set reach 0
  set width [$master getWidth]
  foreach span [concat [lsort -integer -index 0 $spans] [list [list $width $width]]] {
    lassign $span x0 x1
    if {$x0 - $reach > [lindex $gap 1] - [lindex $gap 0]} {
      set gap [list $reach $x0]
    }
    set reach [expr {max($reach, $x1)}]
  }
  return $gap
}

# The bank's corridor in die coordinates (um), after its placement.
proc bank_corridor {inst layer_name} {
  set master [$inst getMaster]
  lassign [master_gap $master $layer_name] x0 x1
  if {[$inst getOrient] in {MY R180}} {
    lassign [list [expr {[$master getWidth] - $x1}] [expr {[$master getWidth] - $x0}]] x0 x1
  }
  set origin [[$inst getBBox] xMin]
  return [list [microns [expr {$origin + $x0}]] [microns [expr {$origin + $x1}]]]
}

# The band is where the rows stand.
proc band_extent {} {
  set y0 {}
  set y1 {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    lappend y0 [$box yMin]
    lappend y1 [$box yMax]
  }
  return [list [microns [tcl::mathfunc::min {*}$y0]] [microns [tcl::mathfunc::max {*}$y1]]]
}

# The channels lie between the west and the east banks.
proc channel_extent {west_inst east_inst} {
  return [list [microns [[$west_inst getBBox] xMax]] [microns [[$east_inst getBBox] xMin]]]
}

# The register that drives a net, through at most depth gates.
proc driving_register {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      return $inst
    }
    if {$depth > 0} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set found [driving_register [$input getNet] [expr {$depth - 1}]]
          if {$found ne ""} {
            return $found
          }
        }
      }
    }
  }
  return ""
}

# Runs the script with the protection from repair lifted, and puts it back on
# the instances and nets that still exist by the same names.
proc with_touch_lifted {script} {
  set block [ord::get_db_block]
  set insts {}
  set nets {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
      lappend insts [$inst getName]
      $inst setDoNotTouch 0
    }
  }
  foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
      lappend nets [$net getName]
      $net setDoNotTouch 0
    }
  }
  set result [uplevel 1 $script]
  foreach name $insts {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setDoNotTouch 1
    }
  }
  foreach name $nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      $net setDoNotTouch 1
    }
  }
  return $result
}

# Whole gcells of the global router that the bus may use in a corridor,
# a track clear of each side.
proc corridor_gcells {corridor pitch} {
  global bus_gcell
  lassign $corridor x0 x1
  set first [expr {int(ceil(($x0 + $pitch) / $bus_gcell))}]
  set last [expr {int(floor(($x1 - $pitch) / $bus_gcell)) - 1}]
  return [expr {$last - $first + 1}]
}

# Liberty of the cells and the bank at each corner, kept by corner for the
# scenes.
proc read_corner_libraries {corners} {
  set ::corner_libraries [dict create]
  foreach corner $corners {
    set bank [dict get [list slow $::bank_lib_slow fast $::bank_lib_fast] $corner]
    set files [concat [kit_libraries $corner {}] [list $bank]]
    foreach file $files {
      read_liberty $file
    }
    dict set ::corner_libraries $corner $files
  }
}

# Constraints of each mode, and a scene for each mode and corner (func_slow
# and so on), so that repairs and reports take every one at once. The shift
# file sets sdc_mode, which the function file reads, so it is cleared first.
proc read_mode_scenes {modes corners} {
  set files [dict create func $::top_sdc shift [setting SDC_SHIFT constraints/fdb_top.shift.sdc]]
  foreach mode $modes {
    unset -nocomplain ::sdc_mode
    read_sdc -mode $mode [dict get $files $mode]
  }
  unset -nocomplain ::sdc_mode
  set scenes [lmap scene [get_scenes] {get_name $scene}]
  foreach mode $modes {
    foreach corner $corners {
      if {"${mode}_$corner" ni $scenes} {
        define_scene ${mode}_$corner -mode $mode -liberty [dict get $::corner_libraries $corner]
      }
    }
  }
  if {[info exists ::clock_tree_built]} {
    foreach mode $modes {
      set_mode $mode
      set_propagated_clock [all_clocks]
    }
  }
  set_mode [lindex $modes 0]
}

proc report_scenes {label} {
  foreach scene [lsort [lmap scene [get_scenes] {get_name $scene}]] {
    puts [format "%s, %s: setup %.3f hold %.3f" $label $scene [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
  }
}

# The bus nets keep to one layer, but for the ways into the stations' pins.
proc keep_bus_on_layer {layer} {
  set nets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp {^fb[sn]_(in|out)\[} [$bterm getName]]} {
      lappend nets [[$bterm getNet] getName]
    }
  }
  set_net_routing -layers $layer {*}$nets
  return [llength $nets]
}
