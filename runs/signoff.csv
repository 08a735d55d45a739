name,figure,value
fdb_bank,bench_access_latency_max,8
fdb_bank,bench_cycles,10152
fdb_bank,bench_ports_at_line_rate,8
fdb_bank,bench_workload_end_ns,68248
fdb_bank,bench_workload_start_ns,19336
fdb_bank,cell_area_um2,435340
fdb_bank,core_area_um2,1.48188e+06
fdb_bank,die_area_um2,1.51206e+06
fdb_bank,excepted_endpoints,0
fdb_bank,exceptions,2
fdb_bank,hold_slack_ns,0.133155
fdb_bank,period_ns,8
fdb_bank,power_mw,12.4306
fdb_bank,setup_slack_ns,0.190274
fdb_bank,synth_cells,16881
fdb_bank,timed_endpoints,24238
fdb_bank,wire_length_um,2.18587e+06
fdb_top,bench_access_latency_max,6
fdb_top,bench_cycles,13275
fdb_top,bench_ports_at_line_rate,8
fdb_top,bench_workload_end_ns,80872
fdb_top,bench_workload_start_ns,32000
fdb_top,cell_area_um2,1.11876e+06
fdb_top,core_area_um2,1.91746e+06
fdb_top,die_area_um2,8.05332e+06
fdb_top,excepted_endpoints,8
fdb_top,exceptions,6
fdb_top,hold_slack_ns,0.09829
fdb_top,max_delays_ns,4
fdb_top,period_ns,8
fdb_top,setup_slack_ns,0.806308
fdb_top,synth_cells,44249
fdb_top,timed_endpoints,70353
fdb_top,wire_length_um,6.84931e+06
