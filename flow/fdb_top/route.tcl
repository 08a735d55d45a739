source flow/common/kit.tcl
source flow/fdb_top/settings.tcl

read_lef $kit_tech_lef
read_lef $kit_cell_lef
read_lef $bank_lef
read_liberty [lindex [kit_libraries slow {}] 0]
read_liberty $bank_lib_slow
read_db $stage_input
set ::clock_tree_built 1
read_sdc $top_sdc
set_propagated_clock [all_clocks]
kit_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers

# global route, antennas on the top's own nets, and repair on its wires
# The global router counts two TopMetal1 tracks in each gcell where there are
# 2.2 on average, so the bus over the banks can end a few gcells over by one.
# The detailed router sees every track.
global_route -congestion_report_file $reports/congestion_route.rpt -allow_congestion
estimate_parasitics -global_routing
repair_antennas $antenna_master -ratio_margin $antenna_ratio_margin
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# detailed route
detailed_route -output_drc $reports/route_drc.rpt -verbose 0
filler_placement $filler_cells
global_connect
check_antennas -report_file $reports/antenna_route.rpt

extract_parasitics -for_timing -ext_model_file $::kit_platform/rcx_patterns.rules
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -format end > $reports/endpoints_route.rpt

write_db $stage_output
