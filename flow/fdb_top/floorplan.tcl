source flow/common/kit.tcl
source flow/common/floorplan.tcl
source flow/fdb_top/settings.tcl
source flow/fdb_top/queries.tcl

# design
read_lef $kit_tech_lef
read_lef $kit_cell_lef
read_lef $bank_lef
read_liberty [lindex [kit_libraries slow {}] 0]
read_liberty $bank_lib_slow
read_verilog [expr {$stage_input ne "" ? $stage_input : $top_netlist}]
link_design fdb_top
read_sdc $top_sdc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [block_dbu]

# bank outline and pin sides
set bank [$db findMaster $bank_master]
set bank_width [microns [$bank getWidth]]
set bank_height [microns [$bank getHeight]]
set bank_pin_edge [master_pin_edge $bank]
set clock_x [microns [[[$bank findMTerm clk] getBBox] xCenter]]
set clock_east [expr {$clock_x > $bank_width / 2}]

# The corridor is the widest stretch of x that no TopMetal1 shape of the bank
# covers.
set corridor [lmap x [master_gap $bank $bus_layer] {microns $x}]
puts [format "bank %.2f x %.2f um, pins on its %s edge, clock pin at x %.2f, corridor x %.2f to %.2f" \
  $bank_width $bank_height $bank_pin_edge $clock_x {*}$corridor]

# band height
foreach lib [$db getLibs] {
  set site [$lib findSite CoreSite]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [microns [$site getHeight]]
set site_width [microns [$site getWidth]]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$master getName]
  if {[dict exists $scan_flops $name]} {
    set master [$db findMaster [dict get $scan_flops $name]]
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set channel_width [expr {floor((2 * $bank_width + $channel_width_max) / $site_width) * $site_width - 2 * $bank_width}]
set die_width [expr {2 * $bank_width + $channel_width}]
set wire_height [expr {$crossbar_wires * $crossbar_track_pitch / ($crossbar_layers * $crossbar_fill)}]
set area_height [expr {$cell_area / ($die_width * $band_utilization)}]
set band_rows [expr {int(ceil(max($wire_height, $area_height) / $row_height))}]
set band_height [expr {$band_rows * $row_height}]
set band_y0 [expr {ceil(($bank_height + $bank_clearance) / $row_height) * $row_height}]
set band_gap [expr {$band_y0 - $bank_height}]
set band_y1 [expr {$band_y0 + $band_height}]
set die_height [expr {$band_y1 + $band_gap + $bank_height}]
puts [format "band: %.1f um for the crossbar's wires, %.1f um for %.0f um2 of cells, %d rows = %.2f um" \
  $wire_height $area_height $cell_area $band_rows $band_height]
puts [format "outline %.2f x %.2f um (%.3f:1), channels %.2f um, band utilization %.1f%%" \
  $die_width $die_height [expr {$die_width / $die_height}] $channel_width \
  [expr {100.0 * $cell_area / ($die_width * $band_height)}]]

# Rows stand only in the band. The banks keep a gap of more than half a rail
# from it, so that the outer rails stay off their obstructions, and are
# placed by location.
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site CoreSite
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[microns [$box yMin]] < $band_y0 - 1e-3 || [microns [$box yMax]] > $band_y1 + 1e-3} {
    odb::dbRow_destroy $row
  }
}
kit_make_tracks

# banks
# North banks turn their pin edge south and south banks north; the east
# column is the west column mirrored about the y axis, so every clock pin
# lies at the corner nearest the die's center.
set west_x 0.0
set east_x [expr {$die_width - $bank_width}]
set bank_places [list \
  u_bank0 $west_x [expr {$band_y1 + $band_gap}] south west \
  u_bank1 $east_x [expr {$band_y1 + $band_gap}] south east \
  u_bank2 $west_x 0.0 north west \
  u_bank3 $east_x 0.0 north east]
set mirror_y {R0 MY MX R180 MY R0 R180 MX}
foreach {name x y facing column} $bank_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $bank_master} {
    error "no $bank_master instance $name"
  }
  set orientation [facing_orientation $bank_pin_edge $facing]
  if {($column eq "west") != $clock_east} {
    set orientation [dict get $mirror_y $orientation]
  }
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {abs([$box xMin] - round($x * $dbu)) > 1 || abs([$box yMin] - round($y * $dbu)) > 1} {
    error "$name did not land at ($x, $y)"
  }
  puts [format "bank %s %-4s at (%.2f, %.2f), pins face %s" $name $orientation $x $y $facing]
}

# The top routes no signal across a bank below TopMetal1, whatever gaps the
# bank's abstract leaves. The blockages stop short of the pin edge, so that
# the router still reaches the pins from the band.
set tech [$db getTech]
foreach {name x y facing column} $bank_places {
  set box [[$block findInst $name] getBBox]
  set margin [expr {round($bank_pin_margin * $dbu)}]
  set y0 [expr {$facing eq "north" ? [$box yMin] : [$box yMin] + $margin}]
  set y1 [expr {$facing eq "north" ? [$box yMax] - $margin : [$box yMax]}]
  foreach layer $bank_blocked_layers {
    odb::dbObstruction_create $block [$tech findLayer $layer] [$box xMin] $y0 [$box xMax] $y1
  }
}

# channel mouth
# The blockage starts a row up, clear of the bank reset registers in the
# first row.
set mouth_x0 [expr {$bank_width - [dict get $channel_mouth reach]}]
set mouth_x1 [expr {$die_width - $bank_width + [dict get $channel_mouth reach]}]
set mouth_y0 [expr {$band_y0 + $row_height}]
create_blockage -region [list $mouth_x0 $mouth_y0 $mouth_x1 [expr {$mouth_y0 + [dict get $channel_mouth depth]}]] \
  -max_density [dict get $channel_mouth density]

# corridors in die coordinates, by column
set corridors [dict create]
foreach {name x y facing column} $bank_places {
  dict set corridors $column [bank_corridor [$block findInst $name] $bus_layer]
}

# receive pins west, transmit and egress pins east, one group per port
set lane_height [expr {$band_height / $ports}]
proc place_edge_group {ports x y_center pitch layers} {
  set y [expr {$y_center + ([llength $ports] - 1) * $pitch / 2.0}]
  set turn 0
  foreach port $ports {
    place_pin -pin_name $port -layer [lindex $layers [expr {$turn % [llength $layers]}]] \
      -location [list $x $y] -force_to_die_boundary
    set y [expr {$y - $pitch}]
    incr turn
  }
}
proc byte_bits {bus port} {
  return [lmap bit {0 1 2 3 4 5 6 7} {format "%s\[%d\]" $bus [expr {8 * $port + $bit}]}]
}
for {set port 0} {$port < $ports} {incr port} {
  set y_center [expr {$band_y1 - ($port + 0.5) * $lane_height}]
  set receive [concat [list "rx_valid\[$port\]"] [byte_bits rx_data $port] \
    [list "rx_last\[$port\]" "rx_error\[$port\]"]]
  set transmit [concat [list "tx_valid\[$port\]"] [byte_bits tx_data $port] \
    [list "tx_last\[$port\]" "tx_error\[$port\]" "egress_valid\[$port\]"] [byte_bits egress_mask $port]]
  place_edge_group $receive 0 $y_center $edge_pitch $edge_layers
  place_edge_group $transmit $die_width $y_center $edge_pitch $edge_layers
}

# south channel: host streams at its sides, test and reset between them, and
# the clock on TopMetal1 in the middle
set channel_ports [concat [port_bits host_in_data] [port_bits host_in_valid] [port_bits host_in_last] \
  [port_bits host_in_ready] [port_bits rst_n] [port_bits test_mode] [port_bits scan_en] \
  [port_bits scan_bank_in] [port_bits scan_top_in] [port_bits scan_top_out] [port_bits scan_bank0_out] \
  [port_bits scan_bank1_out] [port_bits scan_bank2_out] [port_bits scan_bank3_out] \
  [port_bits host_out_ready] [port_bits host_out_valid] [port_bits host_out_last] [port_bits host_out_data]]
set channel_center [expr {$die_width / 2.0}]
set slots [expr {int(ceil([llength $channel_ports] / double([llength $channel_layers])))}]
set x [expr {round(($channel_center - ($slots - 1) * $channel_pitch / 2.0) / $site_width) * $site_width}]
set turn 0
foreach port $channel_ports {
  set layer [lindex $channel_layers [expr {$turn % [llength $channel_layers]}]]
  place_pin -pin_name $port -layer $layer -location [list $x 0] -force_to_die_boundary
  incr turn
  if {$turn % [llength $channel_layers] == 0} {
    set x [expr {$x + $channel_pitch}]
  }
}
place_pin -pin_name clk -layer $clock_layer -location [list $channel_center 0] -force_to_die_boundary
puts [format "south channel: %d pins from x %.2f, the clock at %.2f on %s" [llength $channel_ports] \
  [expr {$x - $slots * $channel_pitch}] [microns [[[$block findBTerm clk] getBBox] xCenter]] $clock_layer]

# frame-buffer buses on TopMetal1 tracks, centered in their column's corridor
set bus_layer_db [[$db getTech] findLayer $bus_layer]
set track_grid [$block findTrackGrid $bus_layer_db]
set track_pitch [microns [expr {[lindex [$track_grid getGridX] 1] - [lindex [$track_grid getGridX] 0]}]]
set track_offset [microns [lindex [$track_grid getGridX] 0]]
proc bus_tracks {corridor width pitch offset} {
  global bus_gcell bus_per_gcell
  lassign $corridor x0 x1
  set gcells [corridor_gcells $corridor $pitch]
  set first_gcell [expr {int(ceil(($x0 + $pitch) / $bus_gcell))}]
  if {$gcells * $bus_per_gcell < $width} {
    error [format "corridor %.2f to %.2f holds %d gcells, too few for %d bus wires" $x0 $x1 $gcells $width]
  }
  set tracks {}
  for {set index 0} {$index < $gcells} {incr index} {
    set gcell_x0 [expr {($first_gcell + $index) * $bus_gcell}]
    set inside {}
    set track [expr {ceil(($gcell_x0 - $offset) / $pitch) * $pitch + $offset}]
    while {$track < $gcell_x0 + $bus_gcell - 1e-6} {
      lappend inside $track
      set track [expr {$track + $pitch}]
    }
    set wires [expr {round(($index + 1) * $width / double($gcells)) - round($index * $width / double($gcells))}]
    if {$wires == 1} {
      lappend tracks [lindex $inside [expr {[llength $inside] / 2}]]
    } elseif {$wires == 2} {
      lappend tracks [lindex $inside 0] [lindex $inside end]
    }
  }
  return $tracks
}

set bus_edges {fbs_in top fbs_out bottom fbn_in bottom fbn_out top}
set bus_columns {fbs_in west fbs_out west fbn_in east fbn_out east}
foreach {bus edge} $bus_edges {
  set tracks [bus_tracks [dict get $corridors [dict get $bus_columns $bus]] $bus_width $track_pitch $track_offset]
  set bits [port_bits $bus]
  if {[llength $bits] != $bus_width} {
    error "$bus has [llength $bits] bits, not $bus_width"
  }
  set y [expr {$edge eq "top" ? $die_height : 0}]
  foreach bit $bits x $tracks {
    place_pin -pin_name $bit -layer $bus_layer -location [list $x $y] -force_to_die_boundary
  }
  set gcells [corridor_gcells [dict get $corridors [dict get $bus_columns $bus]] $track_pitch]
  puts [format "%s on %s x %.2f to %.2f, %s edge, %d gcells at %.0f%% of the router's capacity" $bus $bus_layer \
    [lindex $tracks 0] [lindex $tracks end] $edge $gcells [expr {100.0 * $bus_width / ($gcells * $bus_per_gcell)}]]
}

# stations
# Each station's bits stand in the rows at the band's edge that faces the
# station's own bus pins, with the pin that the bus reaches (D of the first
# station, Q of the second) under the bit's track, so that the legs over the
# banks run straight. The places are taken for the scan flops that replace
# these registers. Repair must neither buffer the legs nor resize the
# registers, since the bus could then no longer run straight and would have
# to jog over a bank, where only TopMetal1 is free; the second station drives
# its millimetre of wire with the stronger flop.
set widest 0.0
foreach {plain scan} $scan_flops {
  set widest [expr {max($widest, [microns [[$db findMaster $scan] getWidth]])}]
}
set station_rows [expr {int(ceil($widest / $track_pitch))}]
set rows [lsort -real -index 0 [lmap row [$block getRows] {list [microns [[$row getBBox] yMin]] [$row getOrient]}]]
set station_report [open $top_build/stations.rst w]
puts $station_report "Frame-buffer stations\n=====================\n"
puts $station_report "Generated by flow/fdb_top/floorplan.tcl at the floorplan of the top; do not edit."
puts $station_report [format "The bank abstract was %.2f x %.2f um, with its TopMetal1 corridor at x %.2f to %.2f um.\n" \
  $bank_width $bank_height {*}$corridor]
puts $station_report "Bit ``i`` of each station stands in row ``i mod $station_rows`` of the station's rows, with the"
puts $station_report "bus's leg ending at a port buffer in one of the two rows inward of the station's rows, whose"
puts $station_report "pin on the leg (A before the first station, X after the second) lies on the TopMetal1"
puts $station_report "track of bus bit ``i``. Coordinates are in um from the die's lower-left corner.\n"
set rule "====================  =======  ======  ==================  ==================  ====="
puts $station_report $rule
puts $station_report "Station               Bus      Column  x (bit 0 to bit N)  y (rows)            Flops"
puts $station_report $rule
set port_buffer_master [$db findMaster $station_port_buffer]
set diode_master [$db findMaster $antenna_master]
set port_buffers {}
set port_diodes {}
foreach {station where} $stations {
  set bus [dict get $where bus]
  set column [dict get $where column]
  set tracks [bus_tracks [dict get $corridors $column] $bus_width $track_pitch $track_offset]
  set station_row_list [expr {[dict get $where side] eq "north" ? [lrange $rows end-[expr {$station_rows - 1}] end] : [lrange $rows 0 [expr {$station_rows - 1}]]}]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match "${station}\[./\]*" [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
      if {![regexp {\[([0-9]+)\\?\][^\[]*$} [$inst getName] -> bit]} {
        error "no bit index in [$inst getName]"
      }
      lappend flops [list $bit $inst]
    }
  }
  if {[llength $flops] != $bus_width} {
    error "$station has [llength $flops] flops, not $bus_width"
  }
  set bus_pin [expr {[string match *_in $bus] ? "D" : "Q"}]
  set buffer_row_list [expr {[dict get $where side] eq "north" ? [lrange $rows end-[expr {$station_rows + 1}] end-$station_rows] : [lrange $rows $station_rows [expr {$station_rows + 1}]]}]
  set diode_row [lindex $rows [expr {[dict get $where side] eq "north" ? "end-[expr {$station_rows + 2}]" : $station_rows + 2}]]
  foreach flop [lsort -integer -index 0 $flops] {
    lassign $flop bit inst
    if {$bus_pin eq "Q" && [dict exists $station_drive [[$inst getMaster] getName]]} {
      $inst swapMaster [$db findMaster [dict get $station_drive [[$inst getMaster] getName]]]
    }
    lassign [lindex $station_row_list [expr {$bit % $station_rows}]] y orientation
    set scan_master [$db findMaster [dict get $scan_flops [[$inst getMaster] getName]]]
    set pin_x [microns [[[$scan_master findMTerm $bus_pin] getBBox] xCenter]]
    set track [lindex $tracks $bit]
    set gcell [expr {floor($track / $bus_gcell)}]
    set x [expr {round(($track - $pin_x) / $site_width) * $site_width}]
    if {floor(($x + $pin_x) / $bus_gcell) != $gcell} {
      set x [expr {$x + ($x + $pin_x < $track ? $site_width : -$site_width)}]
    }
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM

    # Each leg ends at a port buffer in one of the two rows inward of the
    # station's rows, with the buffer's leg pin under the track: the first
    # station's register takes the buffer's output, the second's drives its
    # input. Delay cells for hold and repairs stay on the short net between
    # the buffer and the first station's register, off the leg.
    set port_net [[$inst findITerm $bus_pin] getNet]
    set station_net [odb::dbNet_create $block "${station}.port_data_$bit"]
    [$inst findITerm $bus_pin] connect $station_net
    set buffer [odb::dbInst_create $block $port_buffer_master "${station}.port_buffer_$bit"]
    set leg_pin [expr {$bus_pin eq "Q" ? "X" : "A"}]
    set station_pin [expr {$bus_pin eq "Q" ? "A" : "X"}]
    [$buffer findITerm $leg_pin] connect $port_net
    [$buffer findITerm $station_pin] connect $station_net
    lassign [lindex $buffer_row_list [expr {$bit % 2}]] y orientation
    set pin_x [microns [[[$port_buffer_master findMTerm $leg_pin] getBBox] xCenter]]
    set x [expr {round(($track - $pin_x) / $site_width) * $site_width}]
    $buffer setOrient $orientation
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus FIRM
    $buffer setDoNotTouch 1
    if {$bus_pin eq "Q"} {
      $station_net setDoNotTouch 1
    } else {
      # The input legs' antenna diode stands in the row inward of the port
      # buffers, under the same track: a diode beside the buffer had the
      # router drop the leg a second time on the neighbouring bit's track.
      set diode [odb::dbInst_create $block $diode_master "${station}.port_diode_$bit"]
      [$diode findITerm A] connect $port_net
      lassign $diode_row y orientation
      set diode_x [microns [[[$diode_master findMTerm A] getBBox] xCenter]]
      $diode setOrient $orientation
      $diode setLocation [expr {round(round(($track - $diode_x) / $site_width) * $site_width * $dbu)}] [expr {round($y * $dbu)}]
      $diode setPlacementStatus FIRM
      $diode setDoNotTouch 1
      lappend port_diodes $diode
    }
    lappend port_buffers $buffer
    $inst setDoNotTouch 1
  }
  foreach bterm [$block getBTerms] {
    if {[string match "$bus\\\[*" [$bterm getName]]} {
      [$bterm getNet] setDoNotTouch 1
    }
  }
  set y0 [lindex $station_row_list 0 0]
  set y1 [expr {[lindex $station_row_list end 0] + $row_height}]
  puts $station_report [format "%-20s  %-7s  %-6s  %7.2f to %7.2f  %7.2f to %7.2f  %5d" \
    "``$station``" $bus $column [lindex $tracks 0] [lindex $tracks end] $y0 $y1 [llength $flops]]
  puts [format "station %s under %s tracks x %.2f to %.2f, rows y %.2f to %.2f" \
    $station $bus [lindex $tracks 0] [lindex $tracks end] $y0 $y1]
}
puts $station_report "$rule\n"
close $station_report

# the port buffers of neighbouring bits in a row must not overlap
set placed [lsort -integer -index 0 [lmap buffer $port_buffers {list [[$buffer getBBox] yMin] [[$buffer getBBox] xMin] [[$buffer getBBox] xMax] [$buffer getName]}]]
set by_row [dict create]
foreach entry $placed {
  dict lappend by_row [lindex $entry 0] [lrange $entry 1 end]
}
dict for {row entries} $by_row {
  set reach -1
  foreach entry [lsort -integer -index 0 $entries] {
    lassign $entry x0 x1 name
    if {$x0 < $reach} {
      error "port buffer $name overlaps its neighbour in row [microns $row]"
    }
    set reach $x1
  }
}
puts "port buffers of the stations: [llength $port_buffers], antenna diodes of their input legs: [llength $port_diodes]"

# bank reset registers
# Each bank's reset register stands in the band beside the bank's clock pin,
# found back from the bank's rst_n through the test multiplexer.
foreach {name x y facing column} $bank_places {
  set bank_inst [$block findInst $name]
  set register [driving_register [[$bank_inst findITerm rst_n] getNet] 3]
  if {$register eq ""} {
    error "no register drives the reset of $name"
  }
  set clock_pin [[$bank_inst findITerm clk] getBBox]
  lassign [lindex $rows [expr {$facing eq "south" ? "end" : 0}]] row_y orientation
  set width [microns [[$register getMaster] getWidth]]
  set x [expr {round(([microns [$clock_pin xMin]] - $width / 2.0) / $site_width) * $site_width}]
  set x [expr {min(max($x, 0.0), $die_width - $width)}]
  $register setOrient $orientation
  $register setLocation [expr {round($x * $dbu)}] [expr {round($row_y * $dbu)}]
  $register setPlacementStatus FIRM
  puts [format "reset register %s of %s at (%.2f, %.2f)" [$register getName] $name $x $row_y]
}

write_db $stage_output
