source flow/settings.tcl
set stage_corners $eco_corners
source flow/load.tcl

set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "$build_folder/9_route.odb"}]
set eco_placed [expr {[info exists ::env(ECO_PLACED)] ? $::env(ECO_PLACED) : "$build_folder/10_eco_placed.odb"}]
set eco_parasitics $::env(ECO_PARASITICS)
set eco_name [regsub {_placed$} [file rootname [file tail $eco_placed]] ""]
if {[info exists ::env(CONSTRAINTS)]} {
  set constraint_file $::env(CONSTRAINTS)
}

read_db $eco_input
remove_fillers
source flow/rc.tcl
set ::clock_tree_built 1
source flow/read_constraints.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_dont_use $placement_dont_use
set_placement_padding -global -right $cell_padding_sites
set block [ord::get_db_block]
set report_folder $build_folder/reports
file mkdir $report_folder

# Sign-off's parasitics of the routed wires, one file a corner. The parasitics' source is then set
# to placement estimates, so that the repairs estimate each net they change and keep the
# extraction on the rest (the internal est::set_parasitics_src; estimate_parasitics before
# read_spef stops the repair with EST-0104). With the extraction alone a changed net had no
# parasitics at all (EST-0027): one hold cell's new net read 41 ps there and 147 ps at SS in
# sign-off, so slew was never repaired on it. The estimates' wire capacitance is raised to what
# sign-off extracts on nine routed nets in ten (make wire-cap-ratio).
set scene [sta::find_scene [lindex $stage_corners 0]]
set signal_r [sta::resistance_sta_ui [expr {[est::wire_signal_resistance $scene] * [sta::distance_ui_sta 1.0]}]]
set signal_c [sta::capacitance_sta_ui [expr {[est::wire_signal_capacitance $scene] * [sta::distance_ui_sta 1.0]}]]
set_wire_rc -signal -resistance $signal_r -capacitance [expr {$signal_c * $eco_wire_cap_scale}]
proc read_parasitics {folder} {
  foreach timing_corner $::stage_corners {
    read_spef -corner $timing_corner $folder/$timing_corner.spef
  }
}
read_parasitics $eco_parasitics
est::set_parasitics_src placement

proc report_stage {label} {
  global report_folder eco_name
  puts "$label: setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
    hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps,\
    setup TNS [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps,\
    hold TNS [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]] ps"
  foreach timing_corner $::stage_corners {
    puts "$label hold at $timing_corner"
    report_checks -path_delay min -corner $timing_corner -group_path_count 1 -format end
  }
  report_check_types -max_slew -max_capacitance -violators > $report_folder/${eco_name}_${label}_electrical.rpt
  report_checks -path_delay min -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 \
    > $report_folder/${eco_name}_${label}_hold.rpt
  report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 \
    > $report_folder/${eco_name}_${label}_setup.rpt
}
report_stage before

# cells and connections before the repair
proc net_pins {net} {
  set pins {}
  foreach term [$net getITerms] {
    lappend pins [[$term getInst] getName]/[[$term getMTerm] getName]
  }
  return [lsort $pins]
}
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}

# repair on the extracted wires, slew first, then setup and hold
global_route -start_incremental

# Synthesis maps every constant to one tie cell of each polarity (hilomap -singleton), and
# repair_design leaves nets driven by tie cells alone, so one TIELOx1 drove 32 macro data pins at
# 814 ps. Each tied pin gets a tie cell of its own beside it.
# A master is repaired only where one of its cells drives more than one pin, so that a database
# already repaired (B0 starts from A0's) is left as it is.
set tie_cells {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match TIE* $master] || [lsearch $tie_cells $master] >= 0} continue
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [llength [[$term getNet] getITerms]] > 2} {
      lappend tie_cells $master
    }
  }
}
puts "eco: tie cells to repair: $tie_cells"
foreach master $tie_cells {
  set lib_cell [lindex [get_lib_cells */$master] 0]
  set library [get_name [get_property $lib_cell library]]
  set port [expr {[string match TIEHI* $master] ? "H" : "L"}]
  repair_tie_fanout -separation $eco_tie_separation $library/$master/$port
}

# Slew and capacitance are repaired with the scan enable free, so that shift nets are seen too.
proc repair_slew {} {
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $::eco_slew_margin -cap_margin $::cap_margin
  set_case_analysis 0 [get_ports scan_en]
}
repair_slew

# A register clock pin above the tree's transition target at SS gets leaf buffers of its own,
# spread evenly along the line from its driver, so that no leg is longer than
# eco_clock_leaf_span. A single buffer halfway along 137 um left 68 um legs, and the pin read
# 72.7 ps at SS in sign-off against the 65 ps target. B0 keeps A0's tree and skips this.
proc clock_pin_slew {pin} {
  set vertex [lindex [$pin vertices] 0]
  set scene [list [sta::find_scene SS]]
  return [expr {max([$vertex slew_scenes_string rise $scene max 0 3], [$vertex slew_scenes_string fall $scene max 0 3])}]
}
# Clock nets inside the tree are held to the tree's target as well (make clock-net-slew reads
# them). A net that the clock port drives alone gets a clock buffer beside the pin: the clk_core
# pin drove 110 um of root wire to the first tree buffer, read 94.6 ps there at SS, and a BUFx12f
# beside the pin took it under 70 ps in a trial (runs/clock_net_slew.rst). A tree buffer with
# eco_clock_split_loads loads or more gets a copy of itself beside it, which takes the loads east
# of the median: one BUFx12f drove 16 BUFx12f inputs at up to 78.4 ps. Register clock pins are
# left to the leaf buffers below.
proc is_register {master} {
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]}]
}
proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
set root_buffers 0
set split_buffers 0
if {![info exists ::env(ECO_FROZEN_CLOCKS)]} {
  set clock_master [[ord::get_db] findMaster $eco_clock_root_buffer]
  sta::worst_slack_cmd max
  set over_nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 0} continue
    set first [sta_pin [lindex $loads 0]]
    if {$first eq "NULL" || ![sta::is_clock $first]} continue
    set worst 0.0
    foreach iterm $loads {
      if {[is_register [[$iterm getInst] getMaster]]} continue
      set worst [expr {max($worst, [clock_pin_slew [sta_pin $iterm]])}]
    }
    if {$worst > $eco_clock_slew_ps} {
      lappend over_nets [list $net $loads $worst]
    }
  }
  foreach item $over_nets {
    lassign $item net loads worst
    set driver [$net getFirstOutput]
    set ports [$net getBTerms]
    if {$driver eq "NULL" && [llength $ports] == 1} {
      set box [[lindex [[lindex $ports 0] getBPins] 0] getBBox]
      set core [$block getCoreArea]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {max([$core yMin], min([$core yMax], ([$box yMin] + [$box yMax]) / 2))}]
      incr root_buffers
      set buffer [odb::dbInst_create $block $clock_master clock_root_$root_buffers]
      set root_net [odb::dbNet_create $block clock_root_net_$root_buffers]
    } elseif {$driver ne "NULL" && [llength $loads] >= $eco_clock_split_loads && [[[$driver getInst] getMaster] getName] eq $eco_clock_root_buffer} {
      set source [$driver getInst]
      set xs {}
      foreach iterm $loads {
        lappend xs [[[$iterm getInst] getBBox] xMin]
      }
      set median [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
      set east {}
      foreach iterm $loads {
        if {[[[$iterm getInst] getBBox] xMin] >= $median} {
          lappend east $iterm
        }
      }
      set loads $east
      lassign [$source getLocation] x y
      incr split_buffers
      set buffer [odb::dbInst_create $block [$source getMaster] clock_split_$split_buffers]
      set root_net [odb::dbNet_create $block clock_split_net_$split_buffers]
      set net [[$source findITerm A] getNet]
    } else {
      puts "eco: clock net [$net getName] at [format %.1f $worst] ps left as it is"
      continue
    }
    $root_net setSigType CLOCK
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $root_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $root_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "eco: clock net [$net getName] at [format %.1f $worst] ps: [$buffer getName] drives [llength $loads] loads"
  }
  global_connect
}
puts "eco: $root_buffers clock buffers at clock pins, $split_buffers tree buffers copied"

set leaf_buffers 0
if {![info exists ::env(ECO_FROZEN_CLOCKS)]} {
  set span [ord::microns_to_dbu $eco_clock_leaf_span]
  set leaf_master [[ord::get_db] findMaster $eco_clock_leaf_buffer]
  for {set pass 0} {$pass < 2} {incr pass} {
    sta::worst_slack_cmd max
    foreach clock {clk_core clk_reg} {
      foreach pin [all_registers -edge_triggered -clock $clock -clock_pins] {
        if {[clock_pin_slew $pin] <= $eco_clock_slew_ps} continue
        set iterm [sta::sta_to_db_pin $pin]
        set box [[$iterm getInst] getBBox]
        set x1 [$box xMin]
        set y1 [$box yMin]
        set x0 $x1
        set y0 $y1
        foreach other [[$iterm getNet] getITerms] {
          if {[$other isOutputSignal]} {
            set driver [[$other getInst] getBBox]
            set x0 [$driver xMin]
            set y0 [$driver yMin]
          }
        }
        set legs [expr {max(2, int(ceil(double(abs($x1 - $x0) + abs($y1 - $y0)) / $span)))}]
        # insert_buffer stops with SIGFPE on a clock net, so the buffers are put in by hand
        set net [$iterm getNet]
        $iterm disconnect
        for {set leg 1} {$leg < $legs} {incr leg} {
          incr leaf_buffers
          set buffer [odb::dbInst_create $block $leaf_master clock_leaf_$leaf_buffers]
          set leaf_net [odb::dbNet_create $block clock_leaf_net_$leaf_buffers]
          $leaf_net setSigType CLOCK
          [$buffer findITerm A] connect $net
          [$buffer findITerm Y] connect $leaf_net
          $buffer setLocation [expr {$x0 + ($x1 - $x0) * $leg / $legs}] [expr {$y0 + ($y1 - $y0) * $leg / $legs}]
          $buffer setPlacementStatus PLACED
          set net $leaf_net
        }
        $iterm connect $net
      }
    }
  }
  global_connect
}
puts "eco: $leaf_buffers leaf buffers added for clock pins above $eco_clock_slew_ps ps"
repair_timing -setup -skip_last_gasp
set hold_margin $eco_hold_margin
source flow/repair_hold.tcl
# Hold repair puts its delay cells, weak drivers, at the driver's end of a net. One HB4xp67
# drove 42 um to two loads at 147 ps at SS in sign-off. Slew is repaired again on the changed
# nets' estimates, and the few hold misses that this reopens are repaired once more.
repair_slew
source flow/repair_hold.tcl

# Only new and resized cells are legalized. Every other cell is locked meanwhile, so that its
# wires stay valid. The moved cells are padded on both sides, so that none of them takes the
# free site beside a locked cell, which the pins' access relies on.
set locked {}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    incr added
    dpl::set_padding_inst $inst $cell_padding_sites $cell_padding_sites
    continue
  }
  if {[lindex [dict get $masters_before $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
    dpl::set_padding_inst $inst $cell_padding_sites $cell_padding_sites
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins changed or moved lose their wires and are routed again.
set moved 0
dict for {name before} $masters_before {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [lindex $before 0] eq [[$inst getMaster] getName] && [lindex $before 1] ne [$inst getLocation]} {
    incr moved
  }
}
set changed_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  if {!$changed} {
    foreach term [$net getITerms] {
      set inst [$term getInst]
      set before [dict get $masters_before [$inst getName]]
      if {[lindex $before 0] ne [[$inst getMaster] getName] || [lindex $before 1] ne [$inst getLocation]} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    incr changed_nets
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
set summary [open $report_folder/${eco_name}_changes.txt w]
puts $summary [format "instances_before %d\ncells_added %d\ncells_resized %d\ncells_moved %d\nnets_rerouted %d" \
  [dict size $masters_before] $added $resized $moved $changed_nets]
close $summary
puts "eco: $added cells added, $resized resized, $moved moved, $changed_nets nets to route again"

global_route -end_incremental -congestion_report_file $report_folder/${eco_name}_congestion.rpt

write_db $eco_placed.tmp
file rename -force $eco_placed.tmp $eco_placed
