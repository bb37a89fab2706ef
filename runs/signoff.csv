name,figure,value
fef,bench_cycles,8149
fef,bench_lane_events_per_kcycle,500
fef,bench_out_records_per_kcycle,1000
fef,bench_workload_end_ns,33883
fef,bench_workload_start_ns,837
fef,cell_area_um2,1.10254e+06
fef,core_area_um2,4.82283e+06
fef,die_area_um2,4.91692e+06
fef,excepted_endpoints,9884
fef,exceptions,10
fef,hold_slack_ns,-0.0038
fef,max_delays_ns,24
fef,multicycles,3
fef,period_ns,9.615
fef,power_mw,171.878
fef,setup_slack_ns,-0.107134
fef,synth_cells,89687
fef,timed_endpoints,72859
fef,wire_length_um,6.25198e+06
