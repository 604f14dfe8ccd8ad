source flow/settings.tcl
set stage_corners $timing_corners
source flow/load.tcl

set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$build_folder/final.odb"}]
set floorplan_database [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$build_folder/1_floorplan.odb"}]
set summary_file [expr {[info exists ::env(SUMMARY)] ? $::env(SUMMARY) : "build/targets/targets_summary.txt"}]
set work_folder [file dirname $summary_file]
file mkdir $work_folder

set results {}
set failures 0

# One line a target. The summary keeps its figure under the key and its verdict under key_result;
# a target that could not be measured has the figure none and fails.
proc target {key passed value figure limit {note ""}} {
  set verdict [expr {$passed ? "PASS" : "FAIL"}]
  if {!$passed} {
    incr ::failures
  }
  puts [format "%-4s  %-22s %-36s %s%s" $verdict $key $figure $limit [expr {$note eq "" ? "" : "  ($note)"}]]
  lappend ::results $key $value ${key}_result $verdict
}

proc microns {value} {
  return [expr {$value / 1000.0}]
}

proc area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc is_filler {master} {
  return [expr {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match FILLER* [$master getName]]}]
}

proc is_tap {master} {
  return [expr {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}}]
}

# Utilization over the core, counting cells, taps and macros. Fillers fill the rest once placed.
proc utilization {block} {
  set used 0.0
  set counted 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_filler $master]} continue
    set used [expr {$used + [area $master]}]
    incr counted
  }
  set core [$block getCoreArea]
  if {$counted == 0 || [$core dx] == 0 || [$core dy] == 0} {
    return {}
  }
  return [expr {$used / ([microns [$core dx]] * [microns [$core dy]])}]
}

# utilization, judged on the floorplan
set floorplan_utilization {}
if {[file exists $floorplan_database]} {
  set floorplan_db [odb::dbDatabase_create]
  odb::read_db $floorplan_db $floorplan_database
  set floorplan_utilization [utilization [[$floorplan_db getChip] getBlock]]
  odb::dbDatabase_destroy $floorplan_db
}
set limit [format "target %.0f%% +/- %.0f" [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]
if {$floorplan_utilization eq ""} {
  target utilization_pct 0 none "not measured" $limit "no floorplan database or no cells in $floorplan_database"
} else {
  target utilization_pct [expr {abs($floorplan_utilization - $target_utilization) <= $utilization_tolerance}] \
    [format %.2f [expr {100 * $floorplan_utilization}]] \
    [format "%.2f%% at the floorplan" [expr {100 * $floorplan_utilization}]] $limit
}

read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]
set final_utilization [utilization $block]
if {$final_utilization ne ""} {
  puts [format "info  utilization in [file tail $database] %.2f%%" [expr {100 * $final_utilization}]]
  lappend results final_utilization_pct [format %.2f [expr {100 * $final_utilization}]]
}

# outline
set outline_tolerance 0.01
if {[$die dx] == 0} {
  target outline_ratio 0 none "no die area" "height/width $aspect_ratio +/- 1%"
} else {
  set ratio [expr {double([$die dy]) / [$die dx]}]
  target outline_ratio [expr {abs($ratio / $aspect_ratio - 1) <= $outline_tolerance}] [format %.4f $ratio] \
    [format %.4f $ratio] \
    "height/width $aspect_ratio +/- 1%"
}

# pin sides
proc expected_side {name} {
  foreach {pattern side} {in_* west out_* east reg_* south clk_* south rst_* south scan_* south} {
    if {[string match $pattern $name]} {
      return $side
    }
  }
  return ""
}

proc box_side {box} {
  if {[$box xMin] == [$::die xMin]} { return west }
  if {[$box xMax] == [$::die xMax]} { return east }
  if {[$box yMin] == [$::die yMin]} { return south }
  if {[$box yMax] == [$::die yMax]} { return north }
  return inside
}

set signal_pins 0
set misplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr signal_pins
  set name [$bterm getName]
  set side [expected_side $name]
  set found {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend found [box_side $box]
    }
  }
  set found [lsort -unique $found]
  if {$side eq "" || $found ne $side} {
    if {$misplaced < 5} {
      set where [expr {$found eq {} ? "no side" : [join $found ", "]}]
      puts "      $name is on $where, expected [expr {$side eq "" ? "a named side" : $side}]"
    }
    incr misplaced
  }
}
target misplaced_pins [expr {$signal_pins > 0 && $misplaced == 0}] $misplaced "$misplaced of $signal_pins pins misplaced" \
  "in_* west, out_* east, reg_* clk_* rst_* scan_* south"

# Routing layers. M8 and M9 carry power only, so no signal net may have wire above M7.
set tech [ord::get_db_tech]
set top_signal_level [[$tech findLayer M7] getRoutingLevel]
proc wire_layers {wire} {
  set layers {}
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    dict set layers [[$path cget -layer] getName] 1
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getVia]}]
        dict set layers [[$via getTopLayer] getName] 1
        dict set layers [[$via getBottomLayer] getName] 1
      } else {
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
  }
  return [dict keys $layers]
}

set connected_nets 0
set routed_nets 0
set guided_nets 0
set high_nets 0
set layer_use {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr connected_nets
  }
  if {[llength [$net getGuides]]} {
    incr guided_nets
  }
  set layers {}
  if {[$net getWire] ne "NULL"} {
    incr routed_nets
    set layers [wire_layers [$net getWire]]
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  set high 0
  foreach layer [lsort -unique $layers] {
    dict incr layer_use $layer
    if {[[$tech findLayer $layer] getRoutingLevel] > $top_signal_level} {
      set high 1
    }
  }
  if {$high} {
    if {$high_nets < 5} {
      puts "      [$net getName] has wire on [join [lsort -unique $layers] ", "]"
    }
    incr high_nets
  }
}
set used_layers {}
foreach layer [lsort -dictionary [dict keys $layer_use]] {
  lappend used_layers "$layer [dict get $layer_use $layer]"
}

# A database counts as routed when nearly every net that joins two pins has its wire, and as
# globally routed when nearly every such net has its route guides.
set routed [expr {$connected_nets > 0 && $routed_nets >= 0.99 * $connected_nets}]
set guided [expr {$connected_nets > 0 && $guided_nets >= 0.99 * $connected_nets}]
set routing "$routed_nets of $connected_nets nets routed"
if {$high_nets > 0} {
  target nets_above_m7 0 $high_nets "$high_nets nets above M7" "M1 to M7" $routing
} elseif {!$routed} {
  target nets_above_m7 0 none "not measured" "M1 to M7" $routing
} else {
  target nets_above_m7 1 0 "0 nets above M7" "M1 to M7" "$routing, nets by layer: [join $used_layers ", "]"
}

set missing {}
foreach net {VDD VSS} {
  set layers {}
  set supply [$block findNet $net]
  if {$supply ne "NULL"} {
    foreach swire [$supply getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          dict set layers [[$box getTechLayer] getName] 1
        }
      }
    }
  }
  foreach layer {M8 M9} {
    if {![dict exists $layers $layer]} {
      lappend missing "$net $layer"
    }
  }
}
target missing_power_layers [expr {[llength $missing] == 0}] [llength $missing] \
  [expr {[llength $missing] ? "missing [join $missing ", "]" : "VDD and VSS straps on M8 and M9"}] "straps on M8 and M9"

# standard cells, threshold voltages and hold buffers
set cells 0
set cell_area 0.0
set slvt 0
set hold_buffers 0
set hold_area 0.0
set hold_odd {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_filler $master] || [is_tap $master]} continue
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
  incr cells
  set cell_area [expr {$cell_area + [area $master]}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
  # repair_timing -hold names each buffer that it inserts hold<number>
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    if {[regexp {^(BUF|HB)} [$master getName]]} {
      incr hold_buffers
      set hold_area [expr {$hold_area + [area $master]}]
    } else {
      lappend hold_odd [$inst getName]
    }
  }
}

if {$cells == 0} {
  target slvt_share_pct 0 none "no placed cells" "at most [expr {100 * $max_slvt_share}]%"
} else {
  target slvt_share_pct [expr {double($slvt) / $cells <= $max_slvt_share}] \
    [format %.2f [expr {100.0 * $slvt / $cells}]] [format "%.2f%% (%d of %d)" [expr {100.0 * $slvt / $cells}] $slvt $cells] \
    "at most [format %.0f [expr {100 * $max_slvt_share}]]%"
}

# The specification holds hold buffers under 10% of cell area after the B0 ECO. The base
# database is held to it as well, since the ECO only adds to it.
set max_hold_share 0.10
if {$cells == 0 || [llength $hold_odd]} {
  target hold_buffer_share_pct 0 none "not measured" "under 10% of cell area" \
    [expr {$cells == 0 ? "no placed cells" : "instances named like hold buffers that are not buffers: [lrange $hold_odd 0 4]"}]
} else {
  target hold_buffer_share_pct [expr {$hold_area / $cell_area < $max_hold_share}] \
    [format %.2f [expr {100 * $hold_area / $cell_area}]] \
    [format "%.2f%% (%d buffers, %.1f of %.1f um2)" [expr {100 * $hold_area / $cell_area}] $hold_buffers $hold_area $cell_area] \
    "under 10% of cell area"
}

# Placed cells exclude macros, taps and fillers. The plan estimated 48,000, and the ceiling is
# the specification's limit.
set limits [open signoff/cft.limits.toml]
set cell_ceiling {}
regexp -line {^cells\s*=\s*(\d+)} [read $limits] -> cell_ceiling
close $limits
if {$cell_ceiling eq ""} {
  target placed_cells 0 $cells $cells "no cells entry in signoff/cft.limits.toml"
} else {
  target placed_cells [expr {$cells > 0 && $cells <= $cell_ceiling}] $cells $cells "at most $cell_ceiling" \
    [format "%.2f times the planned 48,000" [expr {$cells / 48000.0}]]
}

# timing at both corners, with propagated clocks once clock_tree_synthesis has added its clkbuf_*
set clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
source flow/rc.tcl
source flow/read_constraints.tcl
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}
if {[sta::scenes] ne $timing_corners} {
  error "timing scenes are [sta::scenes], expected $timing_corners"
}

# Parasitics from SPEF files if given, by extraction on a routed database, or else estimated from
# the global routes or the placement. The platform has one set of extraction rules, which serves
# both corners.
if {[info exists ::env(SPEF_SS)] || [info exists ::env(SPEF_FF)]} {
  set parasitics "SPEF"
  read_spef -corner SS $::env(SPEF_SS)
  read_spef -corner FF $::env(SPEF_FF)
} elseif {$routed} {
  set parasitics "extracted"
  set spef $work_folder/[file rootname [file tail $database]].spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_folder/rcx_patterns.rules
  write_spef $spef
  read_spef -corner SS $spef
  read_spef -corner FF $spef
} elseif {$guided} {
  set parasitics "estimated from global routes"
  estimate_parasitics -global_routing
} else {
  set parasitics "estimated from placement"
  estimate_parasitics -placement
}
puts "info  parasitics $parasitics, clocks [expr {$clock_tree_built ? "propagated through the tree" : "ideal (no tree)"}]"
lappend results parasitics "\"$parasitics\"" clock_tree $clock_tree_built

# B0 headroom. B0 lowers the signal slew limit to 75 ps and raises the hold uncertainty from 5 to
# 10 ps, so a hold slack under 5 ps at FF fails it. The count stands against the ECO's 3% of
# instances. Vertex slews are the worst over both corners, which is SS's.
set b0_slew 75.0
set a0_slew 100.0
set b0_hold_slack 5.0
set eco_share 0.03
set net_slew {}
set clock_nets {}
proc note_slew {net_name slew} {
  upvar net_slew net_slew
  if {$slew in {"" INF -INF}} return
  if {![dict exists $net_slew $net_name] || $slew > [dict get $net_slew $net_name]} {
    dict set net_slew $net_name $slew
  }
}
foreach pin [get_pins -hierarchical *] {
  set net [$pin net]
  if {$net eq "NULL"} continue
  set net_name [get_full_name $net]
  if {[sta::is_clock $pin]} {
    dict set clock_nets $net_name 1
  }
  note_slew $net_name [get_property $pin slew_max]
}
foreach port [get_ports *] {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  if {$net ne "NULL"} {
    note_slew [$net getName] [get_property $port slew_max]
  }
}
foreach net_name [dict keys $clock_nets] {
  dict unset net_slew $net_name
}
set slew_nets 0
set slew_violations 0
dict for {net slew} $net_slew {
  if {$slew > $b0_slew} {
    incr slew_nets
  }
  if {$slew > $a0_slew} {
    incr slew_violations
  }
}
set hold_endpoints {}
foreach end [find_timing_paths -path_delay min -corner FF -slack_max $b0_hold_slack -group_path_count 1000000 \
    -endpoint_path_count 1] {
  set slack [get_property $end slack]
  set endpoint [get_full_name [get_property $end endpoint]]
  if {![dict exists $hold_endpoints $endpoint] || $slack < [dict get $hold_endpoints $endpoint]} {
    dict set hold_endpoints $endpoint $slack
  }
}
set hold_count [dict size $hold_endpoints]
set hold_violations 0
set worst_hold {}
dict for {endpoint slack} $hold_endpoints {
  if {$slack < 0} {
    incr hold_violations
  }
  if {$worst_hold eq "" || $slack < $worst_hold} {
    set worst_hold $slack
  }
}
if {$worst_hold ne ""} {
  puts [format "info  worst hold slack at FF %.2f ps" $worst_hold]
  lappend results worst_hold_slack_ff_ps [format %.2f $worst_hold]
}
if {$cells == 0 || [dict size $net_slew] == 0} {
  target b0_headroom_pct 0 none "not measured" "at most 3% of instances" "no cells or no slews"
} else {
  set share [expr {double($slew_nets + $hold_count) / $cells}]
  target b0_headroom_pct [expr {$share <= $eco_share}] \
    [format %.2f [expr {100 * $share}]] \
    [format "%.2f%% (%d nets over 75 ps, %d endpoints)" [expr {100 * $share}] $slew_nets $hold_count] \
    "at most 3% of instances" \
    "[dict size $net_slew] signal nets, $slew_violations over 100 ps, FF hold endpoints under 5 ps, $hold_violations under 0"
  lappend results b0_slew_nets $slew_nets b0_hold_endpoints $hold_count a0_slew_violations $slew_violations \
    a0_hold_violations $hold_violations
}

# summary
lappend results database "\"$database\"" failing $failures
set summary [open $summary_file w]
foreach {key value} $results {
  puts $summary "$key = $value"
}
close $summary

puts "[expr {$failures ? "FAILED" : "PASSED"}]: targets, $failures failing"
exit [expr {$failures ? 1 : 0}]
