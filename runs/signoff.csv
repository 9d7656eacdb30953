name,figure,value
rse_lane,bench_all_changed_lines_per_cycle,0.268
rse_lane,bench_all_changed_table_peak_entries,32
rse_lane,bench_lines_per_cycle,1.984
rse_lane,bench_snoop_latency_cycles,3
rse_lane,bench_table_peak_entries,28
rse_lane,bench_wb_latency_cycles,13
rse_lane,cell_area_um2,5947.46
rse_lane,core_area_um2,19781.4
rse_lane,die_area_um2,20096.1
rse_lane,excepted_endpoints,0
rse_lane,exceptions,4
rse_lane,hold_slack_ns,0.005958
rse_lane,period_ns,0.937
rse_lane,power_mw,57.7188
rse_lane,setup_slack_ns,0.021009
rse_lane,synth_cells,28895
rse_lane,timed_endpoints,36456
rse_lane,wire_length_um,429315
