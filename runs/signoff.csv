name,figure,value
tsd_slice,bench_cycles,6203
tsd_slice,bench_fill_full_requests_per_cycle,2.008
tsd_slice,bench_fill_latency_cycles,8
tsd_slice,bench_inv_latency_cycles,9
tsd_slice,bench_inv_only_requests_per_cycle,1.996
tsd_slice,bench_pending_entries,24
tsd_slice,bench_pending_used_max,24
tsd_slice,bench_requests_per_cycle,2
tsd_slice,bench_set_spread_victims_1g,45
tsd_slice,bench_set_spread_victims_2m,43
tsd_slice,bench_set_spread_victims_4k,45
tsd_slice,bench_set_spread_victims_4k_low,48
tsd_slice,cell_area_um2,3511.04
tsd_slice,core_area_um2,17657
tsd_slice,die_area_um2,18065.2
tsd_slice,excepted_endpoints,0
tsd_slice,exceptions,1
tsd_slice,hold_slack_ns,0.006309
tsd_slice,period_ns,1.176
tsd_slice,power_mw,46.7274
tsd_slice,setup_slack_ns,0.11421
tsd_slice,synth_cells,17539
tsd_slice,timed_endpoints,27818
tsd_slice,wire_length_um,198749
tsd_slice_ghz,bench_cycles,6203
tsd_slice_ghz,bench_fill_full_requests_per_cycle,1.997
tsd_slice_ghz,bench_fill_latency_cycles,8
tsd_slice_ghz,bench_inv_latency_cycles,9
tsd_slice_ghz,bench_inv_only_requests_per_cycle,1.996
tsd_slice_ghz,bench_pending_entries,24
tsd_slice_ghz,bench_pending_used_max,24
tsd_slice_ghz,bench_requests_per_cycle,2
tsd_slice_ghz,bench_set_spread_victims_1g,45
tsd_slice_ghz,bench_set_spread_victims_2m,43
tsd_slice_ghz,bench_set_spread_victims_4k,45
tsd_slice_ghz,bench_set_spread_victims_4k_low,48
tsd_slice_ghz,cell_area_um2,3530.02
tsd_slice_ghz,core_area_um2,17657
tsd_slice_ghz,die_area_um2,18065.2
tsd_slice_ghz,excepted_endpoints,0
tsd_slice_ghz,exceptions,1
tsd_slice_ghz,hold_slack_ns,0.004948
tsd_slice_ghz,period_ns,1
tsd_slice_ghz,power_mw,54.7754
tsd_slice_ghz,setup_slack_ns,0.027469
tsd_slice_ghz,synth_cells,18008
tsd_slice_ghz,timed_endpoints,27818
tsd_slice_ghz,wire_length_um,195880
tsd_top,bench_cycles,6228
tsd_top,bench_fill_full_requests_per_cycle,2.018
tsd_top,bench_fill_latency_cycles,8
tsd_top,bench_inv_latency_cycles,9
tsd_top,bench_inv_only_requests_per_cycle,1.998
tsd_top,bench_pending_entries,24
tsd_top,bench_pending_used_max,15
tsd_top,bench_requests_per_cycle,2
tsd_top,bench_slice_rate_fill_free,0.5
tsd_top,bench_slice_rate_fill_hit,0.5
tsd_top,bench_slice_rate_fill_victim,0.5
tsd_top,bench_slice_rate_hint,0.5
tsd_top,bench_slice_rate_inv_hit,0.5
tsd_top,bench_slice_rate_inv_miss,0.5
tsd_top,cell_area_um2,7659.91
tsd_top,core_area_um2,230159
tsd_top,die_area_um2,232241
tsd_top,excepted_endpoints,440
tsd_top,exceptions,8
tsd_top,hold_slack_ns,0.007184
tsd_top,max_delays_ns,7.926
tsd_top,period_ns,1.176
tsd_top,power_mw,393.364
tsd_top,setup_slack_ns,0.128578
tsd_top,synth_cells,41220
tsd_top,timed_endpoints,44502
tsd_top,wire_length_um,778476
tsd_top_compact,bench_cycles,6203
tsd_top_compact,bench_fill_full_requests_per_cycle,2.008
tsd_top_compact,bench_fill_latency_cycles,8
tsd_top_compact,bench_inv_latency_cycles,9
tsd_top_compact,bench_inv_only_requests_per_cycle,1.996
tsd_top_compact,bench_pending_entries,24
tsd_top_compact,bench_pending_used_max,24
tsd_top_compact,bench_requests_per_cycle,2
tsd_top_compact,bench_set_spread_victims_1g,45
tsd_top_compact,bench_set_spread_victims_2m,43
tsd_top_compact,bench_set_spread_victims_4k,45
tsd_top_compact,bench_set_spread_victims_4k_low,48
tsd_top_compact,bench_slice_rate_fill_free,0.5
tsd_top_compact,bench_slice_rate_fill_hit,0.5
tsd_top_compact,bench_slice_rate_fill_victim,0.5
tsd_top_compact,bench_slice_rate_hint,0.5
tsd_top_compact,bench_slice_rate_inv_hit,0.5
tsd_top_compact,bench_slice_rate_inv_miss,0.5
tsd_top_compact,cell_area_um2,7668.61
tsd_top_compact,core_area_um2,211822
tsd_top_compact,die_area_um2,213821
tsd_top_compact,excepted_endpoints,31205
tsd_top_compact,exceptions,10
tsd_top_compact,hold_slack_ns,0.014188
tsd_top_compact,max_delays_ns,17.926
tsd_top_compact,period_ns,1.176
tsd_top_compact,power_mw,393.775
tsd_top_compact,setup_slack_ns,0.147931
tsd_top_compact,synth_cells,41335
tsd_top_compact,timed_endpoints,54757
tsd_top_compact,wire_length_um,728042
tsd_top_eco1,bench_cycles,6228
tsd_top_eco1,bench_fill_full_requests_per_cycle,2.018
tsd_top_eco1,bench_fill_latency_cycles,8
tsd_top_eco1,bench_inv_latency_cycles,9
tsd_top_eco1,bench_inv_only_requests_per_cycle,1.998
tsd_top_eco1,bench_pending_entries,24
tsd_top_eco1,bench_pending_used_max,15
tsd_top_eco1,bench_requests_per_cycle,2
tsd_top_eco1,bench_slice_rate_fill_free,0.5
tsd_top_eco1,bench_slice_rate_fill_hit,0.5
tsd_top_eco1,bench_slice_rate_fill_victim,0.5
tsd_top_eco1,bench_slice_rate_hint,0.5
tsd_top_eco1,bench_slice_rate_inv_hit,0.5
tsd_top_eco1,bench_slice_rate_inv_miss,0.5
tsd_top_eco1,cell_area_um2,7672.77
tsd_top_eco1,core_area_um2,230159
tsd_top_eco1,die_area_um2,232241
tsd_top_eco1,excepted_endpoints,440
tsd_top_eco1,exceptions,8
tsd_top_eco1,hold_slack_ns,0.008454
tsd_top_eco1,max_delays_ns,7.926
tsd_top_eco1,period_ns,1.176
tsd_top_eco1,power_mw,393.368
tsd_top_eco1,setup_slack_ns,0.128578
tsd_top_eco1,synth_cells,41220
tsd_top_eco1,timed_endpoints,44502
tsd_top_eco1,wire_length_um,778600
tsd_top_ghz,bench_cycles,6203
tsd_top_ghz,bench_fill_full_requests_per_cycle,1.997
tsd_top_ghz,bench_fill_latency_cycles,8
tsd_top_ghz,bench_inv_latency_cycles,9
tsd_top_ghz,bench_inv_only_requests_per_cycle,1.996
tsd_top_ghz,bench_pending_entries,24
tsd_top_ghz,bench_pending_used_max,24
tsd_top_ghz,bench_requests_per_cycle,2
tsd_top_ghz,bench_set_spread_victims_1g,45
tsd_top_ghz,bench_set_spread_victims_2m,43
tsd_top_ghz,bench_set_spread_victims_4k,45
tsd_top_ghz,bench_set_spread_victims_4k_low,48
tsd_top_ghz,bench_slice_rate_fill_free,0.5
tsd_top_ghz,bench_slice_rate_fill_hit,0.5
tsd_top_ghz,bench_slice_rate_fill_victim,0.5
tsd_top_ghz,bench_slice_rate_hint,0.5
tsd_top_ghz,bench_slice_rate_inv_hit,0.5
tsd_top_ghz,bench_slice_rate_inv_miss,0.5
tsd_top_ghz,cell_area_um2,7790.52
tsd_top_ghz,core_area_um2,211822
tsd_top_ghz,die_area_um2,213821
tsd_top_ghz,excepted_endpoints,31205
tsd_top_ghz,exceptions,10
tsd_top_ghz,hold_slack_ns,0.014353
tsd_top_ghz,max_delays_ns,17.75
tsd_top_ghz,period_ns,1
tsd_top_ghz,power_mw,461.702
tsd_top_ghz,setup_slack_ns,0.08058
tsd_top_ghz,synth_cells,42357
tsd_top_ghz,timed_endpoints,54757
tsd_top_ghz,wire_length_um,733437
