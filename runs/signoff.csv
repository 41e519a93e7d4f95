name,figure,value
cid_slice,bench_hypotheses_per_cycle,111
cid_slice,bench_switch_cycles,88
cid_slice,bench_update_latency_max,8
cid_slice,bench_update_latency_min,8
cid_slice,cell_area_um2,384105
cid_slice,core_area_um2,590203
cid_slice,die_area_um2,602584
cid_slice,excepted_endpoints,11720
cid_slice,exceptions,16
cid_slice,hold_slack_ns,0.065216
cid_slice,max_delays_ns,34.31
cid_slice,period_ns,7.41
cid_slice,power_mw,26.9088
cid_slice,setup_slack_ns,0.295822
cid_slice,synth_cells,18673
cid_slice,timed_endpoints,17796
cid_slice,wire_length_um,824022
cid_top,bench_hypotheses_per_cycle,111
cid_top,bench_switch_cycles,88
cid_top,bench_update_latency_max,8
cid_top,bench_update_latency_min,8
cid_top,cell_area_um2,1.01086e+06
cid_top,core_area_um2,7.33771e+06
cid_top,die_area_um2,7.49124e+06
cid_top,excepted_endpoints,17772
cid_top,exceptions,16
cid_top,hold_slack_ns,0.049526
cid_top,max_delays_ns,7.41
cid_top,period_ns,7.41
cid_top,power_mw,181.385
cid_top,setup_slack_ns,0.193748
cid_top,synth_cells,36357
cid_top,timed_endpoints,55240
cid_top,update_latency_spread,0
cid_top,wire_length_um,4.43847e+06
