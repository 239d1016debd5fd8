name,figure,value
dpc_lane,bench_cycles,3000
dpc_lane,bench_latency_cycles,23
dpc_lane,bench_samples_per_cycle,8
dpc_lane,bench_sustained_start_ns,52885.1
dpc_lane,cell_area_um2,13153.4
dpc_lane,core_area_um2,31964.5
dpc_lane,die_area_um2,33561.3
dpc_lane,excepted_endpoints,4098
dpc_lane,exceptions,20
dpc_lane,hold_slack_ns,0.00803
dpc_lane,max_delays_ns,8.941
dpc_lane,multicycles,3
dpc_lane,period_ns,0.941
dpc_lane,power_mw,97.0343
dpc_lane,setup_slack_ns,0.025661
dpc_lane,synth_cells,89463
dpc_lane,timed_endpoints,43984
dpc_lane,wire_length_um,473611
