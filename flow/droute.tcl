source flow/settings.tcl
source flow/load.tcl

read_db $build_folder/8_grt.odb
source flow/rc.tcl
set report_folder $build_folder/reports

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
# a report after each iteration shows where the last violations stay
detailed_route -output_drc $report_folder/droute_drc.rpt -drc_report_iter_step 1 \
  -droute_end_iter $last_route_iteration -verbose 1
check_antennas

write_db $build_folder/9_route.odb.tmp
file rename -force $build_folder/9_route.odb.tmp $build_folder/9_route.odb
