name,figure,value
stap_part,bench_latency_cycles,36
stap_part,bench_latency_spread_cycles,0
stap_part,bench_mac_lanes,1
stap_part,bench_refresh_cycles,28927
stap_part,bench_snapshot_cycles,48
stap_part,bench_workload_from_ns,109240
stap_part,cell_area_um2,395238
stap_part,core_area_um2,868475
stap_part,die_area_um2,877232
stap_part,excepted_endpoints,0
stap_part,exceptions,9
stap_part,hold_slack_ns,0.053973
stap_part,period_ns,7.142
stap_part,power_mw,26.1884
stap_part,setup_slack_ns,0.031027
stap_part,synth_cells,20436
stap_part,timed_endpoints,18345
stap_part,wire_length_um,1.35934e+06
stap_top,bench_latency_cycles,36
stap_top,bench_latency_spread_cycles,0
stap_top,bench_mac_lanes,1
stap_top,bench_refresh_cycles,28927
stap_top,bench_snapshot_cycles,48
stap_top,bench_workload_from_ns,109240
stap_top,cell_area_um2,696534
stap_top,core_area_um2,4.92787e+06
stap_top,die_area_um2,4.96577e+06
stap_top,die_aspect,1.30528
stap_top,excepted_endpoints,3648
stap_top,exceptions,17
stap_top,hold_slack_ns,0.046304
stap_top,latency_over_period,-12
stap_top,max_delays_ns,57.142
stap_top,period_ns,7.142
stap_top,power_mw,147.32
stap_top,setup_slack_ns,0.054862
stap_top,snapshot_rate,48
stap_top,synth_cells,29994
stap_top,timed_endpoints,36565
stap_top,wire_length_um,3.30992e+06
