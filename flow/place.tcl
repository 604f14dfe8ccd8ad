source flow/settings.tcl
source flow/load.tcl

read_db $build_folder/3_scan.odb
source flow/rc.tcl
source flow/read_constraints.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_dont_use $placement_dont_use
set block [ord::get_db_block]
set report_folder $build_folder/reports
file mkdir $report_folder

# every endpoint and port constrained
if {![check_setup -verbose]} {
  error "check_setup found unconstrained paths, ports or clocks"
}

# Synthesis buffers are removed so that the placer's own repair sizes the nets from their placement.
remove_buffers

# A first placement gives the loads of the high-fanout nets their places, and each such net gets a
# buffer tree clustered by location. Timing-driven placement, with the functional constraints and
# their derates, then starts afresh.
global_placement -density $placement_density -pad_right $cell_padding_sites
source flow/fanout_trees.tcl
set fanout_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] > $fanout_tree_threshold && ![drives_clock_pins $net]} {
    buffer_by_location $net $fanout_tree_size BUFx4_ASAP7_75t_L
  }
}
puts "fanout trees: $fanout_buffers buffers"
global_placement -timing_driven -density $placement_density -pad_right $cell_padding_sites

# macros legal and every supply pin on the grid
source flow/check_macros.tcl
global_connect
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "$unconnected supply pins are unconnected"
}
# Cells are not on their rows until legalization, so the grid alone is checked here.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -format end > $report_folder/timing_gpl_endpoints.rpt

write_db $build_folder/4_gpl.odb.tmp
file rename -force $build_folder/4_gpl.odb.tmp $build_folder/4_gpl.odb
