name,figure,value
irlc,bench_change_cycles,68
irlc,bench_cycles,4375
irlc,bench_inbound_gbps,1505.9
irlc,bench_inbound_latency_cycles,8
irlc,bench_mirror_change_cycles,58
irlc,bench_outbound_gbps,1505.9
irlc,bench_outbound_latency_cycles,4
irlc,cell_area_um2,14321.5
irlc,core_area_um2,34529.2
irlc,die_area_um2,35431.9
irlc,excepted_endpoints,2518
irlc,exceptions,23
irlc,hold_slack_ns,-0.010812
irlc,max_delays_ns,0.68
irlc,multicycles,15
irlc,period_ns,0.68
irlc,power_mw,422.703
irlc,setup_slack_ns,-0.017633
irlc,synth_cells,76100
irlc,timed_endpoints,84516
irlc,wire_length_um,1.14952e+06
