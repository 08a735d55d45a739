source flow/common/kit.tcl
source flow/common/floorplan.tcl
source flow/fdb_bank/settings.tcl

lassign [stage_files 6_scan_stitch.odb 7_place] input checkpoint
kit_open $input $bank_sdc $sram_master
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $reports

# placement with the chains
global_placement -incremental -timing_driven -density $place_density

# fanout trees
# timing-driven placement strings chains of buffers on the reset and scan
# enable, whose loads span the bank. They are removed, and repair builds
# plain fanout trees; scan_en is held by case analysis, hence -case_ports.
foreach port {rst_n scan_en} {
  set buffers [port_buffers $port]
  puts "$port: removing [llength $buffers] buffers"
  if {[llength $buffers] > 0} {
    remove_buffers {*}$buffers
  }
}

# every port that switches gets its own buffer
buffer_ports
estimate_parasitics -placement
repair_design -case_ports -cap_margin $cap_margin
detailed_placement
repair_timing -setup
detailed_placement
improve_placement
check_placement

write_db $checkpoint
write_def [file rootname $checkpoint].def

# figures
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $reports/place_paths.txt
report_failing_paths -format tsv -file $reports/place_failing.tsv
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_limits.txt

global_route -allow_congestion -verbose
