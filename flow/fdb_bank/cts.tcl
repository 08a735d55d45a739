source flow/common/kit.tcl
source flow/common/floorplan.tcl
source flow/fdb_bank/settings.tcl

lassign [stage_files 7_place.odb 8_cts] input checkpoint
define_corners slow fast
foreach corner {slow fast} {
  foreach file [kit_libraries $corner $sram_master] {
    read_liberty -corner $corner $file
  }
}
read_db $input
read_sdc $bank_sdc
kit_wire_values
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $reports

# the capture registers may now be sized and legalized with the rest
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# clock tree
clock_tree_synthesis -sink_clustering_size $clock_cluster -max_skew $clock_max_skew
set_propagated_clock [all_clocks]

# port budgets count from the tree's mean arrival once it stands
set ::clock_tree_built 1
read_sdc $bank_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# repair
repair_design -case_ports -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent

# shift mode
# scan data paths are timed only with scan_en high, so their hold is
# repaired under the shift constraints, and the function constraints return.
set shift_sdc [setting SDC_SHIFT constraints/fdb_bank.shift.sdc]
read_sdc $shift_sdc
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
puts "shift: hold slow [format %.3f [sta::worst_slack -min -scene slow]] fast [format %.3f [sta::worst_slack -min -scene fast]]"
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/cts_shift_hold.txt
unset sdc_mode
read_sdc $bank_sdc
set_propagated_clock [all_clocks]
detailed_placement
check_placement

write_db $checkpoint
write_def [file rootname $checkpoint].def

# figures
estimate_parasitics -placement
report_clock_skew > $reports/cts_skew.txt
report_clock_skew -hold >> $reports/cts_skew.txt
foreach corner {slow fast} {
  puts "$corner: setup [format %.3f [sta::worst_slack -max -scene $corner]] hold [format %.3f [sta::worst_slack -min -scene $corner]]"
}
report_tns
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/cts_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_limits.txt
report_design_area
