name,figure,value
irlc,bench_change_cycles,67
irlc,bench_cycles,4463
irlc,bench_inbound_gbps,1505.9
irlc,bench_inbound_latency_cycles,8
irlc,bench_mirror_change_cycles,59
irlc,bench_outbound_gbps,1505.9
irlc,bench_outbound_latency_cycles,4
irlc,cell_area_um2,14531.9
irlc,core_area_um2,34529.2
irlc,die_area_um2,35431.9
irlc,excepted_endpoints,2561
irlc,exceptions,22
irlc,hold_slack_ns,0.00126
irlc,max_delays_ns,5.86
irlc,multicycles,15
irlc,period_ns,0.68
irlc,power_mw,225.399
irlc,setup_slack_ns,0.005742
irlc,standard_cell_power_mw,128.839
irlc,synth_cells,78952
irlc,timed_endpoints,89124
irlc,wire_length_um,1.13887e+06
irlc_eco,bench_change_cycles,68
irlc_eco,bench_cycles,4463
irlc_eco,bench_inbound_gbps,1505.9
irlc_eco,bench_inbound_latency_cycles,8
irlc_eco,bench_mirror_change_cycles,58
irlc_eco,bench_outbound_gbps,1505.9
irlc_eco,bench_outbound_latency_cycles,4
irlc_eco,cell_area_um2,14318.7
irlc_eco,core_area_um2,34529.2
irlc_eco,die_area_um2,35431.9
irlc_eco,excepted_endpoints,2559
irlc_eco,exceptions,22
irlc_eco,hold_slack_ns,-0.009178
irlc_eco,max_delays_ns,5.86
irlc_eco,multicycles,15
irlc_eco,period_ns,0.68
irlc_eco,power_mw,422.309
irlc_eco,setup_slack_ns,-0.012067
irlc_eco,synth_cells,76597
irlc_eco,timed_endpoints,84520
irlc_eco,wire_length_um,1.11567e+06
