source flow/settings.tcl
source flow/load.tcl

read_db $build_folder/5_stitch.odb
source flow/rc.tcl
source flow/read_constraints.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_dont_use $placement_dont_use
set_placement_padding -global -right $cell_padding_sites
set block [ord::get_db_block]
set report_folder $build_folder/reports
file mkdir $report_folder

source flow/split_clock_gates.tcl

# port buffers; buffer_ports skips scan_en, which case analysis holds
buffer_ports -buffer_cell BUFx4_ASAP7_75t_L
insert_buffer -net [[[$block findBTerm scan_en] getNet] getName] -buffer_cell BUFx4_ASAP7_75t_L \
  -buffer_name scan_enable_buffer -net_name scan_enable

# Electrical repair, legalization, then setup repair with ideal clocks. The resizer skips a net
# that case analysis holds, so the scan enable's tree is repaired with the hold lifted.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports scan_en]
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
detailed_placement
optimize_mirroring
check_placement -verbose

# reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $report_folder/timing_func_ss_setup.rpt
report_checks -path_delay max -group_path_count 200 -sort_by_slack -format end > $report_folder/timing_func_ss_endpoints.rpt
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
report_design_area
report_cell_usage
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_folder/electrical_dpl.rpt

set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set summary [open $report_folder/dplace_summary.txt w]
puts $summary [format "worst_slack_ps %.1f\ntns_ps %.1f\nplaced_cells %d\nslvt_share %.3f" $worst $tns $cells [expr {double($slvt) / $cells}]]
close $summary
puts [format "placed cells %d, SLVT %.1f%%, worst slack %.1f ps, TNS %.1f ps" $cells [expr {100.0 * $slvt / $cells}] $worst $tns]
if {double($slvt) / $cells > $max_slvt_share} {
  error "SLVT share above [expr {100 * $max_slvt_share}]%"
}

# the floorplan check holds cells to the keep-outs once this is set
odb::dbBoolProperty_create $block legalized 1

write_db $build_folder/6_dpl.odb.tmp
file rename -force $build_folder/6_dpl.odb.tmp $build_folder/6_dpl.odb
