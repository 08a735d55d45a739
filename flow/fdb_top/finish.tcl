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
file mkdir $reports

# checks of the routed layout
check_placement
check_antennas -report_file $reports/finish_antennas.rpt
detailed_route -check_only -output_drc $reports/finish_drc.rpt

write_db $stage_output
write_def [file rootname $stage_output].def

# extracted timing
kit_cut_resistance
extract_parasitics -for_timing {*}[kit_extract_args]
report_scenes finish
report_tns -digits 3
report_clock_skew > $reports/finish_skew.rpt
report_clock_skew -hold >> $reports/finish_skew.rpt
report_clock_latency > $reports/finish_latency.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/finish_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/finish_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/finish_limits.rpt
report_design_area

# The bank's registers see its pin's arrival and the insertion delay of its
# view; the top's registers are balanced against their sum.
set top_arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne "" && $arrival ne "INF"} {
    lappend top_arrivals $arrival
  }
}
set top_arrivals [lsort -real $top_arrivals]
set count [llength $top_arrivals]
puts [format "top registers: clock arrival %.3f to %.3f ns, median %.3f, at %d clock pins" \
  [lindex $top_arrivals 0] [lindex $top_arrivals end] [lindex $top_arrivals [expr {$count / 2}]] $count]
foreach name $bank_instances {
  puts [format "%s: clock pin arrival %.3f ns" $name [get_property [get_pins $name/clk] arrival_max_rise]]
}

report_checks -path_delay min -scene shift_fast -group_path_count 5 -format full_clock_expanded > $reports/finish_shift_hold.rpt
