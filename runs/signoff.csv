name,figure,value
tsd_slice,bench_cycles,6211
tsd_slice,bench_fill_full_requests_per_cycle,1.967
tsd_slice,bench_fill_latency_cycles,8
tsd_slice,bench_inv_latency_cycles,9
tsd_slice,bench_inv_only_requests_per_cycle,1.986
tsd_slice,bench_pending_entries,24
tsd_slice,bench_pending_used_max,18
tsd_slice,bench_requests_per_cycle,2
tsd_slice,cell_area_um2,3508.74
tsd_slice,core_area_um2,17657
tsd_slice,die_area_um2,18065.2
tsd_slice,excepted_endpoints,0
tsd_slice,exceptions,1
tsd_slice,hold_slack_ns,0.009025
tsd_slice,period_ns,1.176
tsd_slice,power_mw,46.8036
tsd_slice,setup_slack_ns,0.114967
tsd_slice,synth_cells,17532
tsd_slice,timed_endpoints,22554
tsd_slice,wire_length_um,195790
tsd_top,bench_cycles,6211
tsd_top,bench_fill_full_requests_per_cycle,1.967
tsd_top,bench_fill_latency_cycles,8
tsd_top,bench_inv_latency_cycles,9
tsd_top,bench_inv_only_requests_per_cycle,1.986
tsd_top,bench_pending_entries,24
tsd_top,bench_pending_used_max,18
tsd_top,bench_requests_per_cycle,2
tsd_top,cell_area_um2,7703.33
tsd_top,core_area_um2,230159
tsd_top,die_area_um2,232241
tsd_top,excepted_endpoints,428
tsd_top,exceptions,7
tsd_top,hold_slack_ns,0.004929
tsd_top,max_delays_ns,1.176
tsd_top,period_ns,1.176
tsd_top,power_mw,394.113
tsd_top,setup_slack_ns,0.147786
tsd_top,synth_cells,42012
tsd_top,timed_endpoints,44618
tsd_top,wire_length_um,779782
