name,figure,value
stap_part,bench_latency_cycles,36
stap_part,bench_latency_spread_cycles,0
stap_part,bench_mac_lanes,1
stap_part,bench_refresh_cycles,28927
stap_part,bench_snapshot_cycles,48
stap_part,bench_workload_from_ns,109083
stap_part,cell_area_um2,391613
stap_part,core_area_um2,868245
stap_part,die_area_um2,877379
stap_part,excepted_endpoints,0
stap_part,exceptions,9
stap_part,hold_slack_ns,0.051108
stap_part,period_ns,7.142
stap_part,power_mw,25.9428
stap_part,setup_slack_ns,0.101764
stap_part,synth_cells,20436
stap_part,timed_endpoints,18345
stap_part,wire_length_um,1.37099e+06
