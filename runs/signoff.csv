name,figure,value
cft,bench_accepted_per_cycle,1
cft,bench_bytes_under_replaced_entry,0
cft,bench_cycles,25557
cft,bench_latency_cycles,11
cft,bench_packet_starts_per_cell,236
cft,bench_ready_idle_cycles,0
cft,cell_area_um2,14499.4
cft,core_area_um2,34875.1
cft,die_area_um2,36521.9
cft,excepted_endpoints,636
cft,exceptions,18
cft,hold_slack_ns,0.002065
cft,max_delays_ns,5.941
cft,period_ns,0.941
cft,power_mw,96.9113
cft,setup_slack_ns,0.008387
cft,synth_cells,78598
cft,timed_endpoints,73502
cft,wire_length_um,868944
