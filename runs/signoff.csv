name,figure,value
coesite_gtr,bench_hit_latency_cycles,8
coesite_gtr,bench_hit_throughput_gbps,64
coesite_gtr,bench_hit_window_end_ns,5504.5
coesite_gtr,bench_hit_window_start_ns,1505.5
coesite_gtr,cell_area_um2,8445.39
coesite_gtr,core_area_um2,28243.7
coesite_gtr,die_area_um2,29734.8
coesite_gtr,excepted_endpoints,7804
coesite_gtr,exceptions,10
coesite_gtr,hold_slack_ns,0.009584
coesite_gtr,max_delays_ns,1
coesite_gtr,period_ns,1
coesite_gtr,power_mw,97.5448
coesite_gtr,setup_slack_ns,0.062972
coesite_gtr,synth_cells,46712
coesite_gtr,timed_endpoints,46074
coesite_gtr,wire_length_um,484226
coesite_gtr_512,bench_hit_latency_cycles,8
coesite_gtr_512,bench_hit_throughput_gbps,64
coesite_gtr_512,bench_hit_window_end_ns,5484.5
coesite_gtr_512,bench_hit_window_start_ns,1485.5
coesite_gtr_512,cell_area_um2,9915.26
coesite_gtr_512,core_area_um2,43889.3
coesite_gtr_512,die_area_um2,45744.3
coesite_gtr_512,excepted_endpoints,9916
coesite_gtr_512,exceptions,10
coesite_gtr_512,hold_slack_ns,0.009271
coesite_gtr_512,max_delays_ns,1
coesite_gtr_512,period_ns,1
coesite_gtr_512,power_mw,186.898
coesite_gtr_512,setup_slack_ns,0.066094
coesite_gtr_512,synth_cells,57502
coesite_gtr_512,timed_endpoints,51698
coesite_gtr_512,wire_length_um,620823
coesite_gtr_wide,bench_hit_latency_cycles,8
coesite_gtr_wide,bench_hit_throughput_gbps,64
coesite_gtr_wide,bench_hit_window_end_ns,5504.5
coesite_gtr_wide,bench_hit_window_start_ns,1505.5
coesite_gtr_wide,cell_area_um2,8428.61
coesite_gtr_wide,core_area_um2,28267.7
coesite_gtr_wide,die_area_um2,29760.7
coesite_gtr_wide,excepted_endpoints,7804
coesite_gtr_wide,exceptions,10
coesite_gtr_wide,hold_slack_ns,0.008281
coesite_gtr_wide,max_delays_ns,1
coesite_gtr_wide,period_ns,1
coesite_gtr_wide,power_mw,97.3681
coesite_gtr_wide,setup_slack_ns,0.069619
coesite_gtr_wide,synth_cells,46712
coesite_gtr_wide,timed_endpoints,46074
coesite_gtr_wide,wire_length_um,468936
