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
