source flow/common/kit.tcl
source flow/fdb_top/settings.tcl
source flow/fdb_top/queries.tcl

read_lef $kit_tech_lef
read_lef $kit_cell_lef
read_lef $bank_lef
read_corner_libraries $corners
read_db $stage_input
set ::clock_tree_built 1
read_mode_scenes {func shift} $corners
kit_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
puts "bus nets held to $bus_layer: [keep_bus_on_layer $bus_layer]"

# Port nets are held against timing repair (place.tcl), and the antenna
# repair leaves held nets alone: five ports on the south edge, whose wires
# climb to TopMetal1 on their way up the south channel to the buffer at the
# band's edge, kept ratios up to 9,232 against 200 on a buf_1's gate. The
# hold is lifted for each antenna repair, which adds diodes and bridges only.
proc repair_antennas_on_ports {master margin} {
  set held {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend held $net
    }
  }
  repair_antennas $master -ratio_margin $margin
  foreach net $held {
    $net setDoNotTouch 1
  }
}

# global route, antennas on the top's own nets, and repair on its wires
global_route -congestion_report_file $reports/congestion_route.rpt -allow_congestion
estimate_parasitics -global_routing
repair_antennas_on_ports $antenna_master $antenna_ratio_margin
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental
report_scenes "global route"

# detailed route
detailed_route -output_drc $reports/route_drc.rpt -verbose 0

# Antennas on the detailed routes: the repair adds bridges or diodes where a
# routed piece still breaks the rule, and the router then routes the change.
set antenna_round 0
while {[set antenna_nets [check_antennas -report_file $reports/antenna_route_$antenna_round.rpt]] > 0} {
  puts "antenna round $antenna_round: $antenna_nets violations"
  if {$antenna_round >= $antenna_routed_rounds} {
    puts "antenna violations remain after $antenna_round rounds"
    break
  }
  repair_antennas_on_ports $antenna_master $antenna_ratio_margin
  check_placement
  detailed_route -output_drc $reports/route_drc.rpt -verbose 0
  incr antenna_round
}
filler_placement $filler_cells
global_connect
check_antennas -report_file $reports/antenna_route.rpt

# repair on extracted wires
# The management unit's host paths spread over a millimetre of the band and
# came out of routing with weak gates on long wires (0.18 ns of slack).
# The repair extracts with the slow corner's capacitance scale, which
# sign-off applies, so that the limits of slew and capacitance see the same
# wires; its own buffers had come out up to 307.6 fF against 300 fF.
set slow_rules [kit_scaled_rules slow $top_build/rules/slow.rules]
repair_routed_timing -setup_margin $routed_setup_margin -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $slow_rules] \
  -design_args [list -case_ports -cap_margin $cap_margin -slew_margin $slew_margin]
extract_parasitics -for_timing {*}[kit_extract_args]
report_scenes routed
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -format end > $reports/endpoints_route.rpt

write_db $stage_output
