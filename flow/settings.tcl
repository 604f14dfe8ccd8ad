# run environment and libraries
set build_folder [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/cft"}]
set thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set platform_folder $::env(FLOW_HOME)/platforms/asap7
set library_folder $build_folder/lib
set top_module cft
set corner SS
set flavors {L R SL}
set macro_masters {fakeram_256x64 fakeregfile_32x46 fakeregfile_128x64}
set tech_lef $platform_folder/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
set liberty_files {}
foreach flavor $flavors {
  lappend cell_lefs $platform_folder/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend liberty_files {*}[glob $library_folder/asap7sc7p5t_${group}_${flavor}VT_${corner}_nldm_*.lib]
  }
}
set macro_lefs {}
set macro_liberty_files {}
foreach master $macro_masters {
  lappend macro_lefs $platform_folder/lef/$master.lef
  lappend macro_liberty_files $platform_folder/lib/NLDM/$master.lib
}

# synthesis
set synthesis_flavor L
set clock_period_ps 941
set synthesis_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# floorplan
set target_utilization 0.46
set utilization_tolerance 0.01
set max_die_area 36600
set aspect_ratio 1.3
set core_margin 2.16
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_halo 1.0
set pin_channel 10.0
set min_west_setback 5.0
set south_strip 10.8
set staging_name_pattern {^staging\.lane\[(\d+)\]\.ram_([ab])\.ram$}
set map_name_pattern {^header\.map\.ram$}
set context_name_pattern {^context_pipeline\.ram\.ram$}
set west_layers {M4 M6}
set east_layers {M4 M6}
set south_layers {M5 M7}

# power grid
set rail_pitch 0.54
set core_strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set core_strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set core_strap_m7 {width 0.544 spacing 0.16 pitch 5.4 offset 2.0}
set core_strap_m8 {width 1.6 spacing 0.4 pitch 10.8 offset 4.0}
set core_strap_m9 {width 1.6 spacing 0.4 pitch 10.8 offset 4.0}
set macro_strap_m5 {width 0.12 spacing 0.072 pitch 1.08 offset 0.3}
set macro_strap_m7 {width 0.544 spacing 0.16 pitch 2.16 offset 0.3}
set macro_grid_halo 1.0
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114
set macro_power_mw {fakeregfile_128x64 7.35 fakeregfile_32x46 6.35 fakeram_256x64 4.0}
set cell_activity 0.2
set supply_voltage 0.63
set max_ir_drop 0.03

# scan
set core_chain_count 16
set register_chain 16
set scan_masters {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set reset_ports {rst_core_n rst_reg_n}

# placement
set min_routing_layer M2
set max_routing_layer M7
# clock nets keep off M2 and M3, where the cells' pins are
set min_clock_routing_layer M4
set placement_density 0.60
# one free site right of every cell, for the router's access to neighbouring pins on M2
set cell_padding_sites 1
set fanout_tree_threshold 500
set fanout_tree_size 32
set placement_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* *_ASAP7_75t_R}
set max_slvt_share 0.25
set clock_gate_extent 30
set clock_gate_max_sinks 128
set slew_margin 20
set cap_margin 20

# clock tree
set timing_corners {SS FF}
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 12
set clock_cluster_diameter 30
set clock_gate_master ICGx2_ASAP7_75t_L
set macro_clock_gate_master ICGx8DC_ASAP7_75t_L
set restitch_band_ps 15
set restitch_strip 5.4
set hold_margin 5
# the macros' clock ahead of the registers' mean arrival at SS (the plan's clocking chapter)
set macro_clock_lead 40

# global route
set layer_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.1 M7 0.1}
set congestion_iterations 100

# detailed route
set last_route_iteration 64
set filler_masters {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# post-route repair
set eco_corners {SS TT FF}
set eco_slew_margin 20
set eco_hold_margin 3
set eco_clock_slew_ps 65
set eco_clock_leaf_buffer BUFx4_ASAP7_75t_L
# the buffer beside a clock pin that drives its root net alone, and the tree buffer that is copied
set eco_clock_root_buffer BUFx12f_ASAP7_75t_L
# the fewest loads of a tree buffer that is copied when a load is over eco_clock_slew_ps
set eco_clock_split_loads 8
# the longest wire in um that a leaf buffer of the repair drives or is driven by
set eco_clock_leaf_span 50
# Estimated wire capacitance of the nets that the repair changes, against the platform's figure.
# Over 17,335 nets above 2 fF of the routed pass, sign-off's extracted capacitance was 1.09 times
# the placement estimate at the median and 1.30 times at the 90th percentile.
set eco_wire_cap_scale 1.3
# distance in um from a tied pin to its own tie cell
set eco_tie_separation 2

# B0 ECO
# B0 repairs to its 75 ps limit with no margin, in one round (flow/b0.mk). A0's own repair left
# about 1,900 pins between 75 and 80 ps, and a margin of 20% made 6,126 repairs, near 10% of A0's
# instances against the 3% allowed; a margin of 3% added 2,048 cells, over the ceiling of placed
# cells by 93. The route then raises a few unchanged nets over the limit, and their drivers are
# swapped to SLVT on sign-off's extraction of the routed database (flow/eco_trim.tcl). Registers
# are frozen, so their nets get a margin in the repair instead. In a trial without it, the route
# raised 3,389 register nets that the repair left alone by 3.0% at the 99th percentile, and the 12
# that crossed 75 ps read 73.7 ps or more before it. A margin of 7% took 1,036 buffers for 510
# nets, over the ceiling of placed cells, so the margin is 4%, to 72 ps.
set eco_b0_register_margin 4
if {[info exists ::env(ECO_REVISION)] && $::env(ECO_REVISION) eq "B0"} {
  set eco_slew_margin 0
}
