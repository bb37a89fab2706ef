name,figure,value
fef,bench_cycles,8149
fef,bench_lane_events_per_kcycle,500
fef,bench_out_records_per_kcycle,1000
fef,bench_workload_end_ns,33883
fef,bench_workload_start_ns,837
fef,cell_area_um2,1.10801e+06
fef,core_area_um2,4.82283e+06
fef,die_area_um2,4.91692e+06
fef,excepted_endpoints,10028
fef,exceptions,10
fef,hold_slack_ns,0.001158
fef,max_delays_ns,24
fef,multicycles,3
fef,period_ns,9.615
fef,power_mw,172.953
fef,setup_slack_ns,-0.244588
fef,synth_cells,90862
fef,timed_endpoints,73346
fef,wire_length_um,6.31314e+06
fef_energy,bench_cycles,43785
fef_energy,bench_lane_events_per_kcycle,500
fef_energy,bench_out_records_per_kcycle,1000
fef_energy,bench_workload_end_ns,172897
fef_energy,bench_workload_start_ns,139850
fef_energy,cell_area_um2,1.26623e+06
fef_energy,core_area_um2,4.82283e+06
fef_energy,die_area_um2,4.91692e+06
fef_energy,excepted_endpoints,10624
fef_energy,exceptions,10
fef_energy,hold_slack_ns,-0.248547
fef_energy,max_delays_ns,24
fef_energy,multicycles,3
fef_energy,period_ns,9.615
fef_energy,power_mw,171.559
fef_energy,setup_slack_ns,-1.93874
fef_energy,synth_cells,97515
fef_energy,timed_endpoints,75852
fef_energy,wire_length_um,9.26363e+06
