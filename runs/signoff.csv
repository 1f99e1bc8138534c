name,figure,value
irlc,bench_change_cycles,68
irlc,bench_cycles,4375
irlc,bench_inbound_gbps,1505.9
irlc,bench_inbound_latency_cycles,8
irlc,bench_mirror_change_cycles,58
irlc,bench_outbound_gbps,1505.9
irlc,bench_outbound_latency_cycles,4
irlc,cell_area_um2,13873.9
irlc,core_area_um2,34529.2
irlc,die_area_um2,35431.9
irlc,excepted_endpoints,2508
irlc,exceptions,21
irlc,hold_slack_ns,-0.03791
irlc,max_delays_ns,0.68
irlc,multicycles,13
irlc,period_ns,0.68
irlc,power_mw,412.38
irlc,setup_slack_ns,-0.048343
irlc,synth_cells,76100
irlc,timed_endpoints,83760
irlc,wire_length_um,1.12626e+06
