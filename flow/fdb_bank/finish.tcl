source flow/common/kit.tcl
source flow/fdb_bank/settings.tcl

lassign [stage_files 9_route.odb 10_finish] input checkpoint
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
file mkdir $reports

# checks of the routed layout
check_placement
check_antennas -report_file $reports/finish_antennas.txt

write_db $checkpoint
write_def [file rootname $checkpoint].def

# extracted timing
kit_cut_resistance
extract_parasitics {*}[kit_extract_args] -for_timing
foreach corner {slow fast} {
  puts "$corner: setup [format %.3f [sta::worst_slack -max -scene $corner]] hold [format %.3f [sta::worst_slack -min -scene $corner]]"
}
report_tns
report_clock_skew > $reports/finish_skew.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/finish_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/finish_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/finish_limits.txt
report_design_area

# shift mode
read_sdc [setting SDC_SHIFT constraints/fdb_bank.shift.sdc]
set_propagated_clock [all_clocks]
puts "shift: hold slow [format %.3f [sta::worst_slack -min -scene slow]] fast [format %.3f [sta::worst_slack -min -scene fast]]"
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/finish_shift_hold.txt
