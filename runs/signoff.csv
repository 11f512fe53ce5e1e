name,figure,value
mre,bench_cycles,45372
mre,bench_egress_gbps,436.2
mre,bench_first_copy_latency_cycles,13
mre,bench_power_window_end_ns,1057.5
mre,bench_power_window_start_ns,559.5
mre,cell_area_um2,16027.2
mre,core_area_um2,59719.7
mre,core_aspect,2
mre,die_area_um2,61977.8
mre,excepted_endpoints,448
mre,exceptions,17
mre,hold_slack_ns,0.002082
mre,max_delays_ns,1
mre,period_ns,1
mre,power_mw,123.079
mre,setup_slack_ns,0.009275
mre,synth_cells,98618
mre,timed_endpoints,165388
mre,wire_length_um,936918
mre_root_mismatch,bench_cycles,45372
mre_root_mismatch,bench_egress_gbps,436.2
mre_root_mismatch,bench_first_copy_latency_cycles,13
mre_root_mismatch,bench_power_window_end_ns,1057.5
mre_root_mismatch,bench_power_window_start_ns,559.5
mre_root_mismatch,cell_area_um2,16105.5
mre_root_mismatch,core_area_um2,59719.7
mre_root_mismatch,core_aspect,2
mre_root_mismatch,die_area_um2,61977.8
mre_root_mismatch,excepted_endpoints,448
mre_root_mismatch,exceptions,17
mre_root_mismatch,hold_slack_ns,0.001653
mre_root_mismatch,max_delays_ns,1
mre_root_mismatch,period_ns,1
mre_root_mismatch,power_mw,123.934
mre_root_mismatch,setup_slack_ns,0.004998
mre_root_mismatch,synth_cells,98969
mre_root_mismatch,timed_endpoints,165296
mre_root_mismatch,wire_length_um,948563
