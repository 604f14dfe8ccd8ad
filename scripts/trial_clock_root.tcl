# Trial, not a flow stage: the clock-network pins of A0's final database that make clock-net-slew
# finds over 75 ps at SS, and two edits of the tree at their cause, timed on sign-off's parasitics
# with the changed nets estimated as the post-route repair estimates them. Nothing is written.
#
# 1. The clk_core pin drives its root net alone: 110 um up to clkbuf_0_clk_core and 12 um to
#    delaybuf_148_clk_core. A clock buffer beside the pin takes both loads.
# 2. clkbuf_0_write_rotator.clock_1 drives 16 first-level BUFx12f buffers. A copy of it beside it
#    takes the eight on the east side.
#
# DB: A0's final database. SPEF_FOLDER: sign-off's parasitics of it. TT_LIBRARIES: as for
# make clock-net-slew.
source flow/settings.tcl
set report_corners {SS TT FF}
set liberty_files [string map [list $library_folder $::env(TT_LIBRARIES)] $liberty_files]
set library_folder $::env(TT_LIBRARIES)
set stage_corners $report_corners
source flow/load.tcl
read_db $::env(DB)
set block [ord::get_db_block]
source flow/rc.tcl
set ::clock_tree_built 1
source flow/read_constraints.tcl
set_propagated_clock [all_clocks]
set scene [sta::find_scene SS]
set signal_r [sta::resistance_sta_ui [expr {[est::wire_signal_resistance $scene] * [sta::distance_ui_sta 1.0]}]]
set signal_c [sta::capacitance_sta_ui [expr {[est::wire_signal_capacitance $scene] * [sta::distance_ui_sta 1.0]}]]
set_wire_rc -signal -resistance $signal_r -capacitance [expr {$signal_c * $eco_wire_cap_scale}]
set_wire_rc -clock -resistance $signal_r -capacitance [expr {$signal_c * $eco_wire_cap_scale}]
foreach corner $report_corners {
  read_spef -corner $corner $::env(SPEF_FOLDER)/$corner.spef
}
est::set_parasitics_src placement

proc slew {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set scene [list [sta::find_scene $corner]]
  return [expr {max([$vertex slew_scenes_string rise $scene max 0 3], [$vertex slew_scenes_string fall $scene max 0 3])}]
}

proc report {label} {
  set candidates [get_pins -hierarchical *]
  lappend candidates [sta::find_pin clk_core]
  foreach corner {SS TT FF} {
    set over 0
    set worst 0.0
    set worst_pin ""
    foreach pin $candidates {
      if {![sta::is_clock $pin]} continue
      set value [slew $pin $corner]
      if {$value > 75.0} { incr over }
      if {$value > $worst} {
        set worst $value
        set worst_pin [get_full_name $pin]
      }
    }
    puts [format "%s %s: %d clock-network pins over 75 ps, worst %.1f ps at %s" $label $corner $over $worst $worst_pin]
  }
  puts "$label:"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_clock_latency -clock clk_core -digits 1
  report_checks -path_delay min -from [get_ports in_*] -format end -group_path_count 3 -digits 1
  report_checks -path_delay max -to [get_ports out_*] -format end -group_path_count 3 -digits 1
}

report before

proc new_buffer {name master x y input} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  return $net
}

# 1. a buffer beside the clk_core pin
set root_net [$block findNet clk_core]
set bterm [$block findBTerm clk_core]
set pin_box [[lindex [$bterm getBPins] 0] getBBox]
set loads [$root_net getITerms]
set out [new_buffer clock_root_buffer BUFx12f_ASAP7_75t_L [expr {[$pin_box xMin] / 1000.0}] 1.08 $root_net]
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $out
}

# 2. a copy of the first write_rotator.clock_1 buffer for the east half of its loads
set driver [$block findInst clkbuf_0_write_rotator.clock_1]
set driver_box [$driver getBBox]
set input_net [[$driver findITerm A] getNet]
set level_net [[$driver findITerm Y] getNet]
set east {}
foreach iterm [$level_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  if {[[[$iterm getInst] getBBox] xMin] > [$driver_box xMin]} {
    lappend east $iterm
  }
}
set copy_net [new_buffer clock_copy_write_rotator BUFx12f_ASAP7_75t_L \
  [expr {[$driver_box xMin] / 1000.0 + 3.0}] [expr {[$driver_box yMin] / 1000.0}] $input_net]
foreach iterm $east {
  $iterm disconnect
  $iterm connect $copy_net
}
puts "trial: [llength $loads] loads behind clock_root_buffer, [llength $east] loads behind clock_copy_write_rotator"
report after
