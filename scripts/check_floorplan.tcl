source flow/settings.tcl

set failures 0
proc check {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "ok: $message"
  } else {
    puts "FAIL: $message"
    incr ::failures
  }
}

proc microns {value} {
  return [expr {$value / 1000.0}]
}

proc area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# utilization at the floorplan, read from its own database
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_DB)
set floorplan [[$floorplan_db getChip] getBlock]
set used 0.0
foreach inst [$floorplan getInsts] {
  set used [expr {$used + [area [$inst getMaster]]}]
}
set core [$floorplan getCoreArea]
set utilization [expr {$used / ([microns [$core dx]] * [microns [$core dy]])}]
check {abs($utilization - $target_utilization) <= $utilization_tolerance} \
  [format "floorplan utilization %.2f%%, target %.0f%% +/- %.0f" [expr {100 * $utilization}] \
    [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]

read_db $::env(DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# outline
set aspect [expr {double([$die dy]) / [$die dx]}]
check {abs($aspect - $aspect_ratio) <= 0.005} [format "die aspect %.4f, target %.2f" $aspect $aspect_ratio]

# macros by role and orientation
set staging {}
set map {}
set context {}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  switch [[$inst getMaster] getName] {
    fakeregfile_128x64 {
      if {[regexp $staging_name_pattern $name -> lane bank]} {
        dict set staging $lane $bank $inst
      } else {
        check 0 "staging macro $name has no lane and bank"
      }
    }
    fakeram_256x64 { lappend map $inst }
    fakeregfile_32x46 { lappend context $inst }
  }
}
check {[dict size $staging] == 8 && [llength $map] == 1 && [llength $context] == 1} \
  "eight lanes of staging macros, one map and one context macro"

set channel_tolerance 0.1
set top_gap [expr {$core_margin + 0.05}]
for {set lane 0} {$lane < 8} {incr lane} {
  set north [dict get $staging $lane a]
  set south [dict get $staging $lane b]
  set north_expected [expr {$lane % 2 == 0 ? "R180" : "MX"}]
  set south_expected [expr {$lane % 2 == 0 ? "MY" : "R0"}]
  check {[$north getOrient] eq $north_expected && [$south getOrient] eq $south_expected} \
    "lane $lane macros are $north_expected and $south_expected, pins toward the lane's partner, clock pins toward the band"
  check {[[$north getBBox] xMin] == [[$south getBBox] xMin]} "lane $lane macros line up"
  check {[microns [expr {[$die yMax] - [[$north getBBox] yMax]}]] <= $top_gap} "lane $lane macro A on the north edge"
  check {[[$south getBBox] yMin] >= [$core yMin] + round($south_strip * 1000)} \
    "lane $lane macro B above the strip for the south pins"
  if {$lane > 0} {
    set neighbour [[[dict get $staging [expr {$lane - 1}] a] getBBox] xMax]
    set gap [microns [expr {[[$north getBBox] xMin] - $neighbour}]]
    if {$lane % 2 == 1} {
      check {abs($gap - $pin_channel) <= $channel_tolerance} \
        [format "lanes %d and %d face each other across %.2f um" [expr {$lane - 1}] $lane $gap]
    } else {
      check {$gap == 0} "lanes [expr {$lane - 1}] and $lane back to back"
    }
  }
}
set map_box [[lindex $map 0] getBBox]
set context_box [[lindex $context 0] getBBox]
check {[[lindex $map 0] getOrient] eq "R180" && [[lindex $context 0] getOrient] eq "R180"} "map and context pins face east, clock pins toward the band"
check {[$context_box yMax] == [$map_box yMin] && [$context_box xMax] == [$map_box xMax]} "context stacked under the map"
set gap [microns [expr {[[[dict get $staging 0 a] getBBox] xMin] - [$map_box xMax]}]]
check {abs($gap - $pin_channel) <= $channel_tolerance} [format "map channel %.2f um wide" $gap]
check {[microns [expr {[$map_box xMin] - [$core xMin]}]] >= $min_west_setback} "map set back from the west edge"

# keep-outs: no standard cell within the halo of a macro or inside a pin channel
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  set halo_x [expr {round($pin_channel / 2 * 1000)}]
  set halo_y [expr {round($macro_halo * 1000)}]
  lappend keepouts [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}] [plain [$inst getName]]]
}
set rows_inside 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1 name
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      incr rows_inside
      break
    }
  }
}
check {$rows_inside == 0} "no row in a macro keep-out or pin channel ($rows_inside found)"

# Cells stand where their rows are only once they are legalized, which the detailed placement
# stage records on the block.
if {[odb::dbBoolProperty_find $block legalized] ne "NULL"} {
  set intruders 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    foreach keepout $keepouts {
      lassign $keepout x0 y0 x1 y1 name
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        if {$intruders < 5} {
          puts "  [plain [$inst getName]] lies in the keep-out of $name"
        }
        incr intruders
        break
      }
    }
  }
  check {$intruders == 0} "no cell in a macro keep-out or pin channel ($intruders found)"
}

# pins: side, layer and byte order
proc pin_of {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    return {}
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
}

proc side_of {pin} {
  lassign $pin x0 y0 x1 y1
  if {$x0 == [$::die xMin]} { return west }
  if {$x1 == [$::die xMax]} { return east }
  if {$y0 == [$::die yMin]} { return south }
  if {$y1 == [$::die yMax]} { return north }
  return inside
}

set misplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pin [pin_of $name]
  if {[string match in_* $name]} {
    set side west
    set layers $west_layers
  } elseif {[string match out_* $name]} {
    set side east
    set layers $east_layers
  } else {
    set side south
    set layers $south_layers
  }
  if {$pin eq {} || [side_of $pin] ne $side || [lindex $pin 4] ni $layers} {
    if {$misplaced < 5} {
      puts "  $name is on [expr {$pin eq {} ? "no side" : "the [side_of $pin] side, [lindex $pin 4]"}], expected $side on $layers"
    }
    incr misplaced
  }
}
check {$misplaced == 0} "ingress pins west, egress pins east, the rest south, on their layers ($misplaced misplaced)"

foreach bus {in_data out_data} {
  set order_breaks 0
  set previous {}
  for {set bit 0} {$bit < 512} {incr bit} {
    set pin [pin_of $bus\[$bit\]]
    set y [lindex $pin 1]
    if {$previous ne {} && $y ne {} && $y >= $previous} {
      incr order_breaks
    }
    set previous $y
  }
  check {$order_breaks == 0} "$bus runs down its edge in byte order, byte 0 at the north"
}
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set clock_offset [expr {abs([lindex [pin_of clk_core] 0] - $middle) / double([$die dx])}]
check {$clock_offset < 0.05} "clk_core enters at the middle of the south edge"

# supply pins and routing layers
foreach net {VDD VSS} {
  set layers {}
  set bterm [$block findBTerm $net]
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  check {[lsort -unique $layers] eq "M9"} "$net pins on M9"
}
check {$min_routing_layer eq "M2" && $max_routing_layer eq "M7"} "flow routes signals on $min_routing_layer to $max_routing_layer"
set tech [ord::get_db_tech]
set lowest [[$tech findLayer $min_routing_layer] getRoutingLevel]
set highest [[$tech findLayer $max_routing_layer] getRoutingLevel]
check {[$block getMinRoutingLayer] == $lowest && [$block getMaxRoutingLayer] == $highest} \
  "database routes signals on routing levels [$block getMinRoutingLayer] to [$block getMaxRoutingLayer], expected $lowest to $highest"

# scan chains, once stitched: each runs from scan_in through SI and QN to scan_out
proc clock_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc data_source {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend loads $inst
    } elseif {[regexp {^(BUF|INV|HB)} $master] && [[$iterm getMTerm] getName] eq "A"} {
      lappend loads {*}[scan_loads [[$inst findITerm Y] getNet]]
    }
  }
  return $loads
}

proc reaches_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
      if {[reaches_port [[$inst findITerm Y] getNet] $port]} {
        return 1
      }
    }
  }
  return 0
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set stitched [expr {[llength [scan_loads [[$block findBTerm scan_in\[0\]] getNet]]] > 0}]
if {!$stitched} {
  puts "note: chains are not stitched in this database"
} else {
  set chained 0
  set chain_count 0
  for {set chain 0} {$chain <= $register_chain} {incr chain} {
    set expected_clock [expr {$chain == $register_chain ? "clk_reg" : "clk_core"}]
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set members {}
    set wrong_clock 0
    while {1} {
      set next [scan_loads $net]
      if {[llength $next] != 1} break
      set inst [lindex $next 0]
      lappend members $inst
      if {[clock_source [[$inst findITerm CLK] getNet]] ne $expected_clock} {
        incr wrong_clock
      }
      set net [[$inst findITerm QN] getNet]
      if {[llength $members] > $scan_flops} break
    }
    set ends [expr {[llength $members] > 0 && [reaches_port $net scan_out\[$chain\]]}]
    check {$ends && $wrong_clock == 0} "chain $chain: [llength $members] flops on $expected_clock from scan_in to scan_out"
    if {$ends} {
      incr chain_count
      set last [lindex $members end]
      set source [data_source [[$last findITerm D] getNet]]
      set foreign [expr {$source ne "" && [[$source getMaster] getType] ne "BLOCK" && [$source findITerm CLK] ne "NULL"
        && [clock_source [[$source findITerm CLK] getNet]] ne $expected_clock}]
      check {!$foreign} "chain $chain does not end on a synchronizer's first stage"
    }
    incr chained [llength $members]
  }
  check {$chain_count == $core_chain_count + 1} "$chain_count chains, [expr {$core_chain_count + 1}] expected"
  check {$chained == $scan_flops} "every scan flop is on a chain ($chained of $scan_flops)"
}

puts "[expr {$failures ? "FAILED" : "PASSED"}]: floorplan and scan checks, $failures failing"
exit [expr {$failures ? 1 : 0}]
