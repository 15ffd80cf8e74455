name,figure,value
denc,bench_fullrate_pct,99.2
denc,bench_latency_clocks,10
denc,bench_latency_full_group_clocks,9
denc,bench_rx_across_banks_slots_per_clock,7.42
denc,bench_rx_bank_by_frame_slots_per_clock,1.27
denc,bench_rx_one_bank_slots_per_clock,0.98
denc,bench_rx_slots_per_clock,7.42
denc,bench_throughput_pct,99.2
denc,bench_workload_end_ns,2861.6
denc,bench_workload_start_ns,489.7
denc,cell_area_um2,12798
denc,core_area_um2,111369
denc,die_area_um2,111369
denc,excepted_endpoints,5052
denc,exceptions,16
denc,hold_slack_ns,-0.006108
denc,max_delays_ns,0.8888
denc,period_ns,0.8888
denc,power_mw,424.823
denc,setup_slack_ns,-0.218211
denc,synth_cells,55385
denc,timed_endpoints,191982
denc,wire_length_um,1.78896e+06
denc_slice,bench_fullrate_pct,99.2
denc_slice,bench_latency_clocks,10
denc_slice,bench_latency_full_group_clocks,9
denc_slice,bench_rx_across_banks_slots_per_clock,7.42
denc_slice,bench_rx_bank_by_frame_slots_per_clock,1.27
denc_slice,bench_rx_one_bank_slots_per_clock,0.98
denc_slice,bench_rx_slots_per_clock,7.42
denc_slice,bench_throughput_pct,99.2
denc_slice,bench_workload_end_ns,2861.6
denc_slice,bench_workload_start_ns,489.7
denc_slice,cell_area_um2,6522.48
denc_slice,core_area_um2,24102.5
denc_slice,die_area_um2,24186.5
denc_slice,excepted_endpoints,0
denc_slice,exceptions,10
denc_slice,hold_slack_ns,0.007181
denc_slice,period_ns,0.8888
denc_slice,power_mw,77.7459
denc_slice,setup_slack_ns,0.013127
denc_slice,synth_cells,30017
denc_slice,timed_endpoints,123241
denc_slice,wire_length_um,386786
