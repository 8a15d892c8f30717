name,figure,value
coesite_gtr,bench_hit_latency_cycles,8
coesite_gtr,bench_hit_throughput_gbps,64
coesite_gtr,bench_hit_window_end_ns,5504.5
coesite_gtr,bench_hit_window_start_ns,1505.5
coesite_gtr,cell_area_um2,8527.68
coesite_gtr,core_area_um2,28243.7
coesite_gtr,die_area_um2,29734.8
coesite_gtr,excepted_endpoints,7790
coesite_gtr,exceptions,10
coesite_gtr,hold_slack_ns,0.010618
coesite_gtr,max_delays_ns,1
coesite_gtr,period_ns,1
coesite_gtr,power_mw,97.5334
coesite_gtr,setup_slack_ns,0.064978
coesite_gtr,synth_cells,46998
coesite_gtr,timed_endpoints,46039
coesite_gtr,wire_length_um,484200
coesite_gtr_wide,bench_hit_latency_cycles,8
coesite_gtr_wide,bench_hit_throughput_gbps,64
coesite_gtr_wide,bench_hit_window_end_ns,5504.5
coesite_gtr_wide,bench_hit_window_start_ns,1505.5
coesite_gtr_wide,cell_area_um2,8514.33
coesite_gtr_wide,core_area_um2,28267.7
coesite_gtr_wide,die_area_um2,29760.7
coesite_gtr_wide,excepted_endpoints,7790
coesite_gtr_wide,exceptions,10
coesite_gtr_wide,hold_slack_ns,0.009848
coesite_gtr_wide,max_delays_ns,1
coesite_gtr_wide,period_ns,1
coesite_gtr_wide,power_mw,97.6111
coesite_gtr_wide,setup_slack_ns,0.064758
coesite_gtr_wide,synth_cells,46998
coesite_gtr_wide,timed_endpoints,46039
coesite_gtr_wide,wire_length_um,464786
