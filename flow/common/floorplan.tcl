proc block_dbu {} {
  return [[ord::get_db_block] getDbUnitsPerMicron]
}

proc insts_of_master {master_name {name_pattern *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $name_pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# port bits whose bus name matches the pattern, bus by bus, bits in ascending order.
proc port_bits {pattern} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[regexp {^([^\[]+)(\[([0-9]+)\])?$} $name -> bus - bit] && [string match $pattern $bus]} {
      lappend bits [list $bus [expr {$bit eq "" ? -1 : $bit}] $name]
    }
  }
  set names {}
  foreach bus [lsort -unique [lmap bit $bits {lindex $bit 0}]] {
    foreach bit [lsort -index 1 -integer [lsearch -all -inline -index 0 $bits $bus]] {
      lappend names [lindex $bit 2]
    }
  }
  return $names
}

# edge of a master on which its signal pins lie: bottom, top, left or right.
proc master_pin_edge {master} {
  set width [$master getWidth]
  set height [$master getHeight]
  set count [dict create bottom 0 top 0 left 0 right 0]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$mterm getBBox]
    set distance [dict create bottom [$box yMin] top [expr {$height - [$box yMax]}] \
      left [$box xMin] right [expr {$width - [$box xMax]}]]
    set nearest [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
    dict incr count $nearest
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $count] 0]
}

# orientation that turns a macro's pin edge (bottom or top) to face south or north.
proc facing_orientation {pin_edge facing} {
  set table {bottom,south R0 bottom,north MX top,south MX top,north R0}
  set key $pin_edge,$facing
  if {![dict exists $table $key]} {
    error "no orientation turns pins on the $pin_edge edge to face $facing"
  }
  return [dict get $table $key]
}

# pin edge of an instance in die coordinates: south, north, west or east.
proc macro_pin_side {inst} {
  set edge [master_pin_edge [$inst getMaster]]
  set turned {
    R0 {bottom south top north left west right east}
    MX {bottom north top south left west right east}
    MY {bottom south top north left east right west}
    R180 {bottom north top south left east right west}
  }
  return [dict get [dict get $turned [$inst getOrient]] $edge]
}

# places ports in order along the bottom or top edge from x_start, one every
# pitch microns (a negative pitch runs west), on the layers in turn.
proc place_pin_row {ports edge x_start pitch layers} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set y [expr {$edge eq "bottom" ? [$die yMin] / double($dbu) : [$die yMax] / double($dbu)}]
  set x $x_start
  set turn 0
  foreach port $ports {
    set layer [lindex $layers [expr {$turn % [llength $layers]}]]
    place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
    set x [expr {$x + $pitch}]
    incr turn
  }
  return $x
}

# buffers in the fanout tree of a port, for the flow to build that tree anew.
proc port_buffers {port} {
  set buffers {}
  set pending [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [$inst isDoNotTouch]} {
        continue
      }
      set lib_cell [get_lib_cells -quiet [[$inst getMaster] getName]]
      if {$lib_cell ne "" && [get_property $lib_cell is_buffer]} {
        lappend buffers [$inst getName]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $buffers
}
