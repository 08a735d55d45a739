source flow/common/kit.tcl
source flow/fdb_bank/settings.tcl

lassign [stage_files 8_cts.odb 9_route] input checkpoint
define_corners slow fast
foreach corner {slow fast} {
  foreach file [kit_libraries $corner $sram_master] {
    read_liberty -corner $corner $file
  }
}
read_db $input
set ::clock_tree_built 1
read_sdc $bank_sdc
set_propagated_clock [all_clocks]
kit_wire_values
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer share} $route_adjustment {
  set_global_routing_layer_adjustment $layer $share
}
file mkdir $reports

# global route and repair
global_route -congestion_report_file $reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement
global_route -verbose

# fillers go in before detailed routing
filler_placement $fillers
global_connect
check_placement

# detailed route and repair on extracted wires
detailed_route -output_drc $reports/route_drc.rpt
repair_routed_timing -setup_margin $routed_setup_margin -hold_margin $hold_margin -extract_args [kit_extract_args] \
  -design_args [list -cap_margin $cap_margin]
check_antennas -report_file $reports/route_antennas.txt

write_db $checkpoint
write_def [file rootname $checkpoint].def
