source flow/common/kit.tcl
source flow/fdb_top/settings.tcl

read_lef $kit_tech_lef
read_lef $kit_cell_lef
read_lef $bank_lef
read_liberty [lindex [kit_libraries slow {}] 0]
read_liberty $bank_lib_slow
read_db $stage_input
read_sdc $top_sdc
kit_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers

# The band's cells spread around the stations and the banks, which stay.
global_placement -timing_driven -routability_driven -density $place_density

report_design_area
write_db $stage_output
