name,figure,value
rse_lane,bench_all_changed_lines_per_cycle,0.754
rse_lane,bench_all_changed_table_peak_entries,32
rse_lane,bench_burst_lines_per_cycle_after_dip,1.988
rse_lane,bench_lines_per_cycle,1.984
rse_lane,bench_snoop_latency_cycles,3
rse_lane,bench_snp_done_wait_cycles,30
rse_lane,bench_table_peak_entries,25
rse_lane,bench_wb_latency_cycles,13
rse_lane,bench_workload_draws_min_lines_per_cycle,1.982
rse_lane,cell_area_um2,6215.25
rse_lane,core_area_um2,18494.4
rse_lane,die_area_um2,19381.6
rse_lane,excepted_endpoints,0
rse_lane,exceptions,4
rse_lane,hold_slack_ns,0.011189
rse_lane,period_ns,0.937
rse_lane,power_mw,58.4074
rse_lane,setup_slack_ns,0.003826
rse_lane,synth_cells,31250
rse_lane,timed_endpoints,36750
rse_lane,wire_length_um,423927
rse_top,bench_all_changed_lines_per_cycle,0.754
rse_top,bench_all_changed_table_peak_entries,32
rse_top,bench_burst_lines_per_cycle_after_dip,1.988
rse_top,bench_lines_per_cycle,1.984
rse_top,bench_snoop_latency_cycles,3
rse_top,bench_snp_done_wait_cycles,30
rse_top,bench_table_peak_entries,25
rse_top,bench_wb_latency_cycles,13
rse_top,bench_workload_draws_min_lines_per_cycle,1.982
rse_top,cell_area_um2,14427.8
rse_top,core_area_um2,113367
rse_top,die_area_um2,114098
rse_top,excepted_endpoints,0
rse_top,exceptions,2
rse_top,hold_slack_ns,0.00521
rse_top,period_ns,0.937
rse_top,power_mw,256.13
rse_top,setup_slack_ns,0.037629
rse_top,synth_cells,63616
rse_top,timed_endpoints,91590
rse_top,wire_length_um,1.49597e+06
