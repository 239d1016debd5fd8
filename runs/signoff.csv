name,figure,value
dpc_lane,bench_cycles,3000
dpc_lane,bench_latency_cycles,23
dpc_lane,bench_samples_per_cycle,8
dpc_lane,bench_sustained_start_ns,52885.1
dpc_lane,cell_area_um2,13431.2
dpc_lane,core_area_um2,31964.5
dpc_lane,die_area_um2,33561.3
dpc_lane,excepted_endpoints,4090
dpc_lane,exceptions,20
dpc_lane,hold_slack_ns,0.010688
dpc_lane,max_delays_ns,8.941
dpc_lane,multicycles,3
dpc_lane,period_ns,0.941
dpc_lane,power_mw,105.859
dpc_lane,setup_slack_ns,0.018361
dpc_lane,synth_cells,89246
dpc_lane,timed_endpoints,43978
dpc_lane,wire_length_um,467679
dpc_lane_phase_invert,bench_cycles,3000
dpc_lane_phase_invert,bench_latency_cycles,23
dpc_lane_phase_invert,bench_samples_per_cycle,8
dpc_lane_phase_invert,bench_sustained_start_ns,52885.1
dpc_lane_phase_invert,cell_area_um2,13444.7
dpc_lane_phase_invert,core_area_um2,31964.5
dpc_lane_phase_invert,die_area_um2,33561.3
dpc_lane_phase_invert,excepted_endpoints,4098
dpc_lane_phase_invert,exceptions,20
dpc_lane_phase_invert,hold_slack_ns,0.010688
dpc_lane_phase_invert,max_delays_ns,8.941
dpc_lane_phase_invert,multicycles,3
dpc_lane_phase_invert,period_ns,0.941
dpc_lane_phase_invert,power_mw,105.891
dpc_lane_phase_invert,setup_slack_ns,0.018703
dpc_lane_phase_invert,synth_cells,89278
dpc_lane_phase_invert,timed_endpoints,43984
dpc_lane_phase_invert,wire_length_um,468479
