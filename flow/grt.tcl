source flow/settings.tcl
set stage_corners $timing_corners
source flow/load.tcl

read_db $build_folder/7_cts.odb
source flow/rc.tcl
set ::clock_tree_built 1
source flow/read_constraints.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_dont_use $placement_dont_use
set_placement_padding -global -right $cell_padding_sites
set block [ord::get_db_block]
set report_folder $build_folder/reports

foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $congestion_iterations \
  -congestion_report_file $report_folder/congestion_grt.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair with the routed wire lengths. The changed nets are routed again incrementally.
global_route -start_incremental
# the scan enable's tree is repaired with its case analysis lifted, as at placement
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -skip_last_gasp
source flow/repair_hold.tcl
detailed_placement
global_route -end_incremental -congestion_report_file $report_folder/congestion_grt_incremental.rpt
check_placement -verbose
check_antennas

# reports
estimate_parasitics -global_routing
report_checks -path_delay max -corner SS -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $report_folder/timing_grt_ss_setup.rpt
report_checks -path_delay min -corner FF -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $report_folder/timing_grt_ff_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_folder/electrical_grt.rpt
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $build_folder/8_grt.odb.tmp
file rename -force $build_folder/8_grt.odb.tmp $build_folder/8_grt.odb
