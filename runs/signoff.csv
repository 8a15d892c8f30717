name,figure,value
coesite_gtr,bench_hit_latency_cycles,8
coesite_gtr,bench_hit_throughput_gbps,64
coesite_gtr,bench_hit_window_end_ns,5504.5
coesite_gtr,bench_hit_window_start_ns,1505.5
coesite_gtr,cell_area_um2,8557.35
coesite_gtr,core_area_um2,28243.7
coesite_gtr,die_area_um2,29734.8
coesite_gtr,excepted_endpoints,7802
coesite_gtr,exceptions,10
coesite_gtr,hold_slack_ns,0.010132
coesite_gtr,max_delays_ns,1
coesite_gtr,period_ns,1
coesite_gtr,power_mw,97.5346
coesite_gtr,setup_slack_ns,0.065818
coesite_gtr,synth_cells,47953
coesite_gtr,timed_endpoints,46066
coesite_gtr,wire_length_um,476782
coesite_gtr_wide,bench_hit_latency_cycles,8
coesite_gtr_wide,bench_hit_throughput_gbps,64
coesite_gtr_wide,bench_hit_window_end_ns,5504.5
coesite_gtr_wide,bench_hit_window_start_ns,1505.5
coesite_gtr_wide,cell_area_um2,8543.25
coesite_gtr_wide,core_area_um2,28267.7
coesite_gtr_wide,die_area_um2,29760.7
coesite_gtr_wide,excepted_endpoints,7802
coesite_gtr_wide,exceptions,10
coesite_gtr_wide,hold_slack_ns,0.009411
coesite_gtr_wide,max_delays_ns,1
coesite_gtr_wide,period_ns,1
coesite_gtr_wide,power_mw,97.9331
coesite_gtr_wide,setup_slack_ns,0.061657
coesite_gtr_wide,synth_cells,47953
coesite_gtr_wide,timed_endpoints,46066
coesite_gtr_wide,wire_length_um,469385
