name,figure,value
craterlet,bench_fp_latency_cycles,1096
craterlet,bench_throughput_permille,1000
craterlet,cell_area_um2,339220
craterlet,core_area_um2,1.41177e+06
craterlet,die_area_um2,3.6864e+06
craterlet,excepted_endpoints,672
craterlet,exceptions,13
craterlet,fp_latency_spread_cycles,0
craterlet,hold_slack_ns,0.069693
craterlet,logic_power_mw,16.9668
craterlet,max_delays_ns,7.5188
craterlet,period_ns,7.5188
craterlet,power_mw,71.6171
craterlet,setup_slack_ns,0.216717
craterlet,synth_cells,8321
craterlet,timed_endpoints,20753
craterlet,wire_length_um,1.26992e+06
