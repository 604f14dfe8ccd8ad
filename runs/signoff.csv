name,figure,value
cft,bench_accepted_per_cycle,1
cft,bench_bytes_under_replaced_entry,0
cft,bench_cycles,25557
cft,bench_latency_cycles,11
cft,bench_packet_starts_per_cell,236
cft,bench_ready_idle_cycles,0
cft,cell_area_um2,14498.2
cft,core_area_um2,34875.1
cft,die_area_um2,36521.9
cft,excepted_endpoints,636
cft,exceptions,18
cft,hold_slack_ns,0.000153
cft,max_delays_ns,5.941
cft,period_ns,0.941
cft,power_mw,96.9262
cft,setup_slack_ns,0.008102
cft,synth_cells,78598
cft,timed_endpoints,73502
cft,wire_length_um,869453
cft_b0,bench_accepted_per_cycle,1
cft_b0,bench_bytes_under_replaced_entry,0
cft_b0,bench_cycles,25557
cft_b0,bench_latency_cycles,11
cft_b0,bench_packet_starts_per_cell,236
cft_b0,bench_ready_idle_cycles,0
cft_b0,cell_area_um2,14655.5
cft_b0,core_area_um2,34875.1
cft_b0,die_area_um2,36521.9
cft_b0,eco_changed_pct,1.90377
cft_b0,excepted_endpoints,636
cft_b0,exceptions,18
cft_b0,hold_slack_ns,0.001153
cft_b0,max_delays_ns,5.941
cft_b0,period_ns,0.941
cft_b0,power_mw,97.1597
cft_b0,setup_slack_ns,0.010035
cft_b0,synth_cells,78598
cft_b0,timed_endpoints,73502
cft_b0,wire_length_um,870466
