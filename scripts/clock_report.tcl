source flow/settings.tcl

# The typical corner needs run-time copies of the kit's TT Liberty beside the slow and fast ones.
set report_corners $timing_corners
if {[info exists ::env(TT_LIBRARIES)]} {
  set liberty_files [string map [list $library_folder $::env(TT_LIBRARIES)] $liberty_files]
  set library_folder $::env(TT_LIBRARIES)
  lappend report_corners TT
}
set stage_corners $report_corners
source flow/load.tcl

set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$build_folder/final.odb"}]
set report_file [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "build/targets/clock_report.txt"}]
file mkdir [file dirname $report_file]
read_db $database
set block [ord::get_db_block]

# clock_tree_synthesis names its buffers clkbuf_*
if {[llength [get_cells -quiet clkbuf_*]] == 0} {
  puts "FAIL: no clock tree in $database, so no insertion delay can be measured"
  exit 1
}
source flow/rc.tcl
set ::clock_tree_built 1
source flow/read_constraints.tcl
set_propagated_clock [all_clocks]

# Parasitics from SPEF_<corner> files if given, by extraction on a routed database, or else
# estimated from the global routes or the placement. The platform has one set of extraction rules, which serves every
# corner.
set connected_nets 0
set routed_nets 0
set guided_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr connected_nets
  }
  if {[$net getWire] ne "NULL"} {
    incr routed_nets
  }
  if {[llength [$net getGuides]]} {
    incr guided_nets
  }
}
if {[info exists ::env(SPEF_SS)]} {
  set parasitics SPEF
  foreach corner $report_corners {
    read_spef -corner $corner $::env(SPEF_$corner)
  }
} elseif {$connected_nets > 0 && $routed_nets >= 0.99 * $connected_nets} {
  set parasitics extracted
  set spef [file rootname $report_file].spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_folder/rcx_patterns.rules
  write_spef $spef
  foreach corner $report_corners {
    read_spef -corner $corner $spef
  }
} elseif {$connected_nets > 0 && $guided_nets >= 0.99 * $connected_nets} {
  set parasitics "estimated from global routes"
  estimate_parasitics -global_routing
} else {
  set parasitics "estimated from placement"
  estimate_parasitics -placement
}
# arrivals everywhere
sta::worst_slack_cmd max

# The latency of a clock pin is the mean of the early and late arrival of the clock's rising edge,
# in ps, at each corner. A path's tag gives its index, corner, transition, clock and clock edge,
# then whether the clock is propagated.
proc latency {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner name]} continue
      if {$name ne $clock} continue
      set time [sta::time_sta_ui [$path arrival]]
      set key $corner,$side
      if {![dict exists $found $key] || ($side eq "max" ? $time > [dict get $found $key] : $time < [dict get $found $key])} {
        dict set found $key $time
      }
    }
    $paths finish
  }
  set result {}
  foreach corner $::report_corners {
    if {[dict exists $found $corner,min] && [dict exists $found $corner,max]} {
      dict set result $corner [expr {([dict get $found $corner,min] + [dict get $found $corner,max]) / 2}]
    }
  }
  return $result
}

proc slew {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set scene [list [sta::find_scene $corner]]
  return [expr {max([$vertex slew_scenes_string rise $scene max 0 3], [$vertex slew_scenes_string fall $scene max 0 3])}]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc is_repeater {master} {
  return [regexp {^(BUF|HB|INV)} [$master getName]]
}

proc is_flop {master} {
  return [regexp {^(DFF|SDF)} [$master getName]]
}

# flops by clock, and the macros' clock pins
set flop_pins {}
foreach clock {clk_core clk_reg} {
  foreach pin [all_registers -edge_triggered -clock $clock -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[is_flop [$inst getMaster]]} {
      dict set flop_pins $clock [$inst getName] $pin
    }
  }
}
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
      dict set macro_pins [$inst getName]/[[$iterm getMTerm] getName] [sta_pin $iterm]
    }
  }
}

# Port registers: flops whose D is fed from an in_* port, or whose output drives an out_* port,
# through repeaters only.
proc flops_from {net} {
  set flops {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$iterm getIoType] ne "INPUT"} continue
    if {[is_repeater $master]} {
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend flops {*}[flops_from [$output getNet]]
        }
      }
    } elseif {[is_flop $master] && [[$iterm getMTerm] getName] eq "D"} {
      lappend flops [$inst getName]
    }
  }
  return $flops
}

proc flop_to {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[is_flop [$inst getMaster]]} {
      return [$inst getName]
    }
    if {![is_repeater [$inst getMaster]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set port_flops {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  if {[string match in_* [$bterm getName]]} {
    foreach flop [flops_from $net] {
      dict set port_flops $flop 1
    }
  } elseif {[string match out_* [$bterm getName]]} {
    set flop [flop_to $net]
    if {$flop ne ""} {
      dict set port_flops $flop 1
    }
  }
}

# groups
set groups {}
set latencies {}
dict for {name pin} [dict get $flop_pins clk_core] {
  dict set latencies $name [latency $pin clk_core]
  dict lappend groups "clk_core registers" $name
  if {[dict exists $port_flops $name]} {
    dict lappend groups "clk_core port registers" $name
  }
}
dict for {name pin} $macro_pins {
  dict set latencies $name [latency $pin clk_core]
  dict lappend groups "clk_core macro clock pins" $name
}
dict for {name pin} [dict get $flop_pins clk_reg] {
  dict set latencies $name [latency $pin clk_reg]
  dict lappend groups "clk_reg registers" $name
}
set pins [dict merge [dict get $flop_pins clk_core] [dict get $flop_pins clk_reg] $macro_pins]

set failures {}
set lines {}
lappend lines "clock insertion delay and skew, $database, parasitics $parasitics"
lappend lines "Latency is the mean of the early and late arrival of the rising edge, in ps."
lappend lines "Slew is the worst clock-pin transition in the group, in ps."
lappend lines ""
lappend lines [format "%-26s %6s %-6s %8s %8s %8s %8s %8s" group pins corner min mean max skew slew]
foreach group {"clk_core registers" "clk_core macro clock pins" "clk_core port registers" "clk_reg registers"} {
  if {![dict exists $groups $group]} {
    lappend failures "group $group is empty"
    continue
  }
  set members [dict get $groups $group]
  foreach corner $report_corners {
    set values {}
    set worst_slew 0.0
    set unclocked 0
    foreach name $members {
      if {![dict exists $latencies $name $corner]} {
        incr unclocked
        continue
      }
      lappend values [dict get $latencies $name $corner]
      set worst_slew [expr {max($worst_slew, [slew [dict get $pins $name] $corner])}]
    }
    if {$unclocked} {
      lappend failures "$unclocked of the $group have no propagated clock arrival at $corner"
    }
    if {![llength $values]} continue
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    lappend lines [format "%-26s %6d %-6s %8.1f %8.1f %8.1f %8.1f %8.1f" $group [llength $members] $corner \
      $low $mean $high [expr {$high - $low}] $worst_slew]
  }
}

# Macro lead: the mean latency of the flops that launch into a macro clock pin's inputs, less the
# pin's own latency. Inputs named r* belong to rclk and w* to wclk; every input belongs to clk.
set flop_clock_pins {}
dict for {name pin} [dict get $flop_pins clk_core] {
  dict set flop_clock_pins [get_full_name $pin] $name
}
lappend lines ""
lappend lines "Macro lead is the mean latency of the launching flops minus the macro clock pin's latency, in ps."
set header [format "%-36s %6s" "macro clock pin" flops]
foreach corner $report_corners {
  append header [format " %8s %8s" "$corner pin" "$corner lead"]
}
lappend lines $header
set leads {}
dict for {name pin} $macro_pins {
  lassign [split $name /] inst_name clock_pin
  set inst [$block findInst $inst_name]
  set inputs {}
  foreach iterm [$inst getITerms] {
    set term [[$iterm getMTerm] getName]
    if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] in {POWER GROUND} || $term in {clk rclk wclk}} continue
    if {[$iterm getNet] eq "NULL"} continue
    if {$clock_pin eq "clk" || [string index $term 0] eq [string index $clock_pin 0]} {
      lappend inputs [sta_pin $iterm]
    }
  }
  set launching {}
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    set start_name [get_full_name $start]
    if {[dict exists $flop_clock_pins $start_name]} {
      dict set launching [dict get $flop_clock_pins $start_name] 1
    }
  }
  if {![dict size $launching]} {
    lappend failures "no flop launches into $name"
    continue
  }
  set line [format "%-36s %6d" [plain $name] [dict size $launching]]
  foreach corner $report_corners {
    set values {}
    foreach flop [dict keys $launching] {
      if {[dict exists $latencies $flop $corner]} {
        lappend values [dict get $latencies $flop $corner]
      }
    }
    if {![llength $values] || ![dict exists $latencies $name $corner]} {
      lappend failures "$name or its launching flops have no propagated clock arrival at $corner"
      append line [format " %8s %8s" - -]
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set own [dict get $latencies $name $corner]
    set lead [expr {$mean - $own}]
    dict lappend leads $corner $lead
    append line [format " %8.1f %8.1f" $own $lead]
  }
  lappend lines $line
}
set line [format "%-36s %6s" "mean over the macro clock pins" ""]
foreach corner $report_corners {
  if {[dict exists $leads $corner]} {
    set values [dict get $leads $corner]
    append line [format " %8s %8.1f" "" [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  }
}
lappend lines $line

# worst clock-pin slew per corner, against the specification's 75 ps and 60 ps at TT
lappend lines ""
foreach corner $report_corners {
  set worst 0.0
  set worst_pin ""
  dict for {name pin} $pins {
    set value [slew $pin $corner]
    if {$value > $worst} {
      set worst $value
      set worst_pin $name
    }
  }
  set limit [expr {$corner eq "TT" ? 60 : 75}]
  lappend lines [format "clock-pin slew at %s: %.1f ps at %s, limit %d ps" $corner $worst [plain $worst_pin] $limit]
}
if {"TT" ni $report_corners} {
  lappend lines "clock-pin slew at TT: not measured, no TT Liberty loaded"
}

set report [open $report_file w]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report
foreach failure $failures {
  puts "FAIL: $failure"
}
exit [expr {[llength $failures] ? 1 : 0}]
