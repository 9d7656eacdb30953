name,figure,value
rse_lane,bench_all_changed_lines_per_cycle,0.754
rse_lane,bench_all_changed_table_peak_entries,32
rse_lane,bench_burst_lines_per_cycle_after_dip,1.988
rse_lane,bench_lines_per_cycle,1.984
rse_lane,bench_snoop_latency_cycles,3
rse_lane,bench_table_peak_entries,25
rse_lane,bench_wb_latency_cycles,13
rse_lane,bench_workload_draws_min_lines_per_cycle,1.982
rse_lane,cell_area_um2,6061.2
rse_lane,core_area_um2,18494.4
rse_lane,die_area_um2,19381.6
rse_lane,excepted_endpoints,0
rse_lane,exceptions,4
rse_lane,hold_slack_ns,0.010721
rse_lane,period_ns,0.937
rse_lane,power_mw,58.383
rse_lane,setup_slack_ns,0.009816
rse_lane,synth_cells,29920
rse_lane,timed_endpoints,36646
rse_lane,wire_length_um,412268
rse_top,bench_all_changed_lines_per_cycle,0.754
rse_top,bench_all_changed_table_peak_entries,32
rse_top,bench_burst_lines_per_cycle_after_dip,1.988
rse_top,bench_lines_per_cycle,1.984
rse_top,bench_snoop_latency_cycles,3
rse_top,bench_table_peak_entries,25
rse_top,bench_wb_latency_cycles,13
rse_top,bench_workload_draws_min_lines_per_cycle,1.982
rse_top,cell_area_um2,14459.9
rse_top,core_area_um2,113367
rse_top,die_area_um2,114098
rse_top,excepted_endpoints,0
rse_top,exceptions,2
rse_top,hold_slack_ns,0.019838
rse_top,period_ns,0.937
rse_top,power_mw,255.123
rse_top,setup_slack_ns,0.034921
rse_top,synth_cells,62476
rse_top,timed_endpoints,91070
rse_top,wire_length_um,1.53073e+06
