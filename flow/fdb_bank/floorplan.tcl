source flow/common/kit.tcl
source flow/common/floorplan.tcl
source flow/fdb_bank/settings.tcl

# design
read_lef $kit_tech_lef
read_lef $kit_cell_lef
read_lef [kit_sram_lef $sram_master]
foreach file [kit_libraries slow $sram_master] {
  read_liberty $file
}
lassign [stage_files 1_synth.v 2_floorplan] netlist checkpoint
read_verilog $netlist
link_design fdb_bank
read_sdc $bank_sdc

# outline
initialize_floorplan -die_area $die_area -core_area $core_area -site CoreSite
kit_make_tracks

# SRAM column
set block [ord::get_db_block]
set dbu [block_dbu]
lassign $core_area core_x0 core_y0 core_x1 core_y1
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set pin_edge_of_sram [master_pin_edge [[ord::get_db] findMaster $sram_master]]
set top $core_y1
set above_faces ""
foreach {name facing} $macro_column {
  set inst [insts_of_master $sram_master "${name}\[./\]*"]
  if {[llength $inst] != 1} {
    error "expected one $sram_master under $name, found [llength $inst]"
  }
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  if {$above_faces eq "south" && $facing eq "north"} {
    set top [expr {$top - $channel_height}]
  } elseif {$above_faces ne ""} {
    set top [expr {$top - $macro_gap}]
  }
  set rows [expr {round(($top - $height - $core_y0) / $row_height)}]
  while {$core_y0 + $rows * $row_height + $height > $top + 1e-6} {
    incr rows -1
  }
  set y [expr {$core_y0 + $rows * $row_height}]
  set orientation [facing_orientation $pin_edge_of_sram $facing]
  place_macro -macro_name [$inst getName] -location [list $core_x0 $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "macro %-18s %-3s at (%.2f, %.2f), pins face %s" [$inst getName] $orientation $core_x0 $y $facing]
  set top $y
  set above_faces $facing
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins
# requester r owns slice r of every req_ bus and bit r of req_credit.
set groups [dict create response [port_bits rsp_*]]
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
set control_ports [concat [port_bits clk] [port_bits rst_n] [port_bits scan_en] [port_bits scan_in] [port_bits scan_out]]
set x [place_pin_row $control_ports $pin_edge $pin_corner_x -$control_pitch $pin_layers]
foreach group $pin_order {
  set x [expr {$x - $pin_group_gap}]
  set x [place_pin_row [dict get $groups $group] $pin_edge $x -$pin_pitch $pin_layers]
}
puts [format "pins span x %.2f to %.2f on the %s edge" $x $pin_corner_x $pin_edge]

# checkpoint and abstract
write_db $checkpoint
write_def [file rootname $checkpoint].def
write_abstract_lef $bank_lef
