name,figure,value
cft,bench_accepted_per_cycle,1
cft,bench_bytes_under_replaced_entry,100
cft,bench_cycles,25567
cft,bench_latency_cycles,11
cft,bench_packet_starts_per_cell,236
cft,bench_ready_idle_cycles,1
cft,cell_area_um2,13806.6
cft,core_area_um2,34335.9
cft,die_area_um2,35970
cft,excepted_endpoints,636
cft,exceptions,18
cft,hold_slack_ns,-0.011711
cft,max_delays_ns,5.941
cft,period_ns,0.941
cft,power_mw,93.6571
cft,setup_slack_ns,0.017638
cft,synth_cells,73900
cft,timed_endpoints,72154
cft,wire_length_um,846016
