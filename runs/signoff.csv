name,figure,value
stap_part,bench_latency_cycles,36
stap_part,bench_latency_spread_cycles,0
stap_part,bench_mac_lanes,1
stap_part,bench_refresh_cycles,28927
stap_part,bench_snapshot_cycles,48
stap_part,bench_workload_from_ns,109083
stap_part,cell_area_um2,388332
stap_part,core_area_um2,868475
stap_part,die_area_um2,877232
stap_part,excepted_endpoints,0
stap_part,exceptions,9
stap_part,hold_slack_ns,0.041253
stap_part,period_ns,7.142
stap_part,power_mw,26.1663
stap_part,setup_slack_ns,0.176663
stap_part,synth_cells,20436
stap_part,timed_endpoints,18345
stap_part,wire_length_um,1.33089e+06
stap_top,bench_latency_cycles,36
stap_top,bench_latency_spread_cycles,0
stap_top,bench_mac_lanes,1
stap_top,bench_refresh_cycles,28927
stap_top,bench_snapshot_cycles,48
stap_top,bench_workload_from_ns,109083
stap_top,cell_area_um2,677245
stap_top,core_area_um2,4.92134e+06
stap_top,die_area_um2,4.95921e+06
stap_top,die_aspect,1.30356
stap_top,excepted_endpoints,3332
stap_top,exceptions,17
stap_top,hold_slack_ns,0.051017
stap_top,latency_over_period,-12
stap_top,max_delays_ns,57.142
stap_top,period_ns,7.142
stap_top,power_mw,146.24
stap_top,setup_slack_ns,0.070566
stap_top,snapshot_rate,48
stap_top,synth_cells,30074
stap_top,timed_endpoints,36313
stap_top,wire_length_um,3.24976e+06
