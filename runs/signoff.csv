name,figure,value
cid_slice,bench_hypotheses_per_cycle,111
cid_slice,bench_switch_cycles,88
cid_slice,bench_update_latency_max,8
cid_slice,bench_update_latency_min,8
cid_slice,cell_area_um2,401759
cid_slice,core_area_um2,682425
cid_slice,die_area_um2,695761
cid_slice,excepted_endpoints,11828
cid_slice,exceptions,16
cid_slice,hold_slack_ns,0.083202
cid_slice,max_delays_ns,34.31
cid_slice,period_ns,7.41
cid_slice,power_mw,24.179
cid_slice,setup_slack_ns,0.200332
cid_slice,synth_cells,19941
cid_slice,timed_endpoints,17970
cid_slice,wire_length_um,887997
cid_top,bench_hypotheses_per_cycle,111
cid_top,bench_switch_cycles,88
cid_top,bench_update_latency_max,8
cid_top,bench_update_latency_min,8
cid_top,cell_area_um2,1.09316e+06
cid_top,core_area_um2,8.22611e+06
cid_top,die_area_um2,8.38862e+06
cid_top,excepted_endpoints,17824
cid_top,exceptions,16
cid_top,hold_slack_ns,0.076872
cid_top,max_delays_ns,7.41
cid_top,period_ns,7.41
cid_top,power_mw,145.154
cid_top,setup_slack_ns,0.880735
cid_top,synth_cells,37626
cid_top,timed_endpoints,55586
cid_top,update_latency_spread,0
cid_top,wire_length_um,5.002e+06
