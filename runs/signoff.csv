name,figure,value
cid_slice,bench_hypotheses_per_cycle,111
cid_slice,bench_switch_cycles,88
cid_slice,bench_update_latency_max,8
cid_slice,bench_update_latency_min,8
cid_slice,cell_area_um2,379427
cid_slice,core_area_um2,664734
cid_slice,die_area_um2,677896
cid_slice,excepted_endpoints,11824
cid_slice,exceptions,16
cid_slice,hold_slack_ns,0.059267
cid_slice,max_delays_ns,34.31
cid_slice,period_ns,7.41
cid_slice,power_mw,25.2711
cid_slice,setup_slack_ns,0.324302
cid_slice,synth_cells,18748
cid_slice,timed_endpoints,17958
cid_slice,wire_length_um,814695
cid_top,bench_hypotheses_per_cycle,111
cid_top,bench_switch_cycles,88
cid_top,bench_update_latency_max,8
cid_top,bench_update_latency_min,8
cid_top,cell_area_um2,1.03362e+06
cid_top,core_area_um2,8.05356e+06
cid_top,die_area_um2,8.21437e+06
cid_top,excepted_endpoints,17812
cid_top,exceptions,16
cid_top,hold_slack_ns,0.076269
cid_top,max_delays_ns,7.41
cid_top,period_ns,7.41
cid_top,power_mw,175.341
cid_top,setup_slack_ns,0.222213
cid_top,synth_cells,36402
cid_top,timed_endpoints,55474
cid_top,update_latency_spread,0
cid_top,wire_length_um,4.72157e+06
