name,figure,value
fdb_bank,bench_access_latency_max,6
fdb_bank,bench_cycles,13275
fdb_bank,bench_ports_at_line_rate,8
fdb_bank,bench_workload_end_ns,80872
fdb_bank,bench_workload_start_ns,32000
fdb_bank,cell_area_um2,433818
fdb_bank,core_area_um2,1.48188e+06
fdb_bank,die_area_um2,1.51206e+06
fdb_bank,excepted_endpoints,0
fdb_bank,exceptions,2
fdb_bank,hold_slack_ns,0.124424
fdb_bank,period_ns,8
fdb_bank,power_mw,12.4921
fdb_bank,setup_slack_ns,0.493014
fdb_bank,synth_cells,16919
fdb_bank,timed_endpoints,24238
fdb_bank,wire_length_um,2.11666e+06
