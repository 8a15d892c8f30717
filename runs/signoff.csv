name,figure,value
coesite_gtr,bench_hit_latency_cycles,8
coesite_gtr,bench_hit_throughput_gbps,57.606
coesite_gtr,bench_hit_window_end_ns,6005.51
coesite_gtr,bench_hit_window_start_ns,1562.62
coesite_gtr,cell_area_um2,8388.56
coesite_gtr,core_area_um2,28243.7
coesite_gtr,die_area_um2,29734.8
coesite_gtr,excepted_endpoints,7790
coesite_gtr,exceptions,10
coesite_gtr,hold_slack_ns,0.009338
coesite_gtr,max_delays_ns,1.111
coesite_gtr,period_ns,1.111
coesite_gtr,power_mw,87.4042
coesite_gtr,setup_slack_ns,0.075029
coesite_gtr,synth_cells,46761
coesite_gtr,timed_endpoints,46039
coesite_gtr,wire_length_um,476280
coesite_gtr-eco,bench_hit_latency_cycles,8
coesite_gtr-eco,bench_hit_throughput_gbps,57.606
coesite_gtr-eco,bench_hit_window_end_ns,6005.51
coesite_gtr-eco,bench_hit_window_start_ns,1562.62
coesite_gtr-eco,cell_area_um2,8388.56
coesite_gtr-eco,core_area_um2,28243.7
coesite_gtr-eco,die_area_um2,29734.8
coesite_gtr-eco,excepted_endpoints,7790
coesite_gtr-eco,exceptions,10
coesite_gtr-eco,hold_slack_ns,0.009338
coesite_gtr-eco,max_delays_ns,1.111
coesite_gtr-eco,period_ns,1.111
coesite_gtr-eco,power_mw,87.4038
coesite_gtr-eco,setup_slack_ns,0.075021
coesite_gtr-eco,synth_cells,46627
coesite_gtr-eco,timed_endpoints,46039
coesite_gtr-eco,wire_length_um,476420
