source flow/settings.tcl
set stage_corners $timing_corners
source flow/load.tcl

read_db $build_folder/6_dpl.odb
source flow/rc.tcl
source flow/read_constraints.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_dont_use $placement_dont_use
set_placement_padding -global -right $cell_padding_sites
set block [ord::get_db_block]
set report_folder $build_folder/reports

# Clock gates by load. A macro clock pin takes 25 to 31 fF, which the smallest gate drives with a
# transition of about 500 ps at SS.
set db [ord::get_db]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set master $clock_gate_master
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set master $macro_clock_gate_master
    }
  }
  $inst swapMaster [$db findMaster $master]
}

# The platform estimates clock wires at 51 ohm/um, while the trunks run on M5 at 19.
set_wire_rc -clock -layer $clock_wire_layer

# No double-spacing rule on clock nets. With it, the router left about 3,000 M1 and M2 spacing
# violations next to clock pins each time a routed database was routed again.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -apply_ndr none \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -balance_levels -repair_clock_nets

# Port budgets count from the tree's mean arrival, so the constraints are read again once it is built.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
source flow/macro_lead.tcl
source flow/read_constraints.tcl
estimate_parasitics -placement
report_clock_skew > $report_folder/clock_skew_cts.rpt
report_clock_latency -clock clk_core >> $report_folder/clock_skew_cts.rpt
detailed_placement
estimate_parasitics -placement
set restitch_strip_dbu [expr {int($restitch_strip * [$block getDbUnitsPerMicron])}]
source flow/restitch.tcl

# Electrical and setup repair at the slow corner, then hold at the fast one.
estimate_parasitics -placement
# the scan enable's tree is repaired with its case analysis lifted, as at placement
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -skip_last_gasp
source flow/repair_hold.tcl
detailed_placement
optimize_mirroring
check_placement -verbose

# reports
estimate_parasitics -placement
report_checks -path_delay max -corner SS -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $report_folder/timing_cts_ss_setup.rpt
report_checks -path_delay min -corner FF -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $report_folder/timing_cts_ff_hold.rpt
report_clock_skew >> $report_folder/clock_skew_cts.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_folder/electrical_cts.rpt
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $build_folder/7_cts.odb.tmp
file rename -force $build_folder/7_cts.odb.tmp $build_folder/7_cts.odb
