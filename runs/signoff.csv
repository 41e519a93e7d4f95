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
