# The macros are clocked ahead of the flops that launch into them (the plan's clocking chapter):
# each macro's clock gate is taken from a net higher up the tree, past as many clock repeaters as
# its lead needs, up to three. The lead is measured from the mean arrival of the clk_core
# registers at the slow corner, with the tree's estimated wires.

proc late_arrival_ps {pin} {
  set vertex [lindex [$pin vertices] 0]
  set latest -1e12
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ SS } [$path tag]]} {
      set latest [expr {max($latest, [$path arrival])}]
    }
  }
  $paths finish
  return [expr {$latest * 1e12}]
}

proc is_clock_repeater {inst} {
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

# register and macro clock pins below a net, through the tree's repeaters
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_clock_repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[clock_sinks [$output getNet]]
        }
      }
    } elseif {[[$iterm getMTerm] getName] in {CLK clk rclk wclk}} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc register_mean_ps {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -clock clk_core -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      set arrival [late_arrival_ps $pin]
      if {$arrival > -1e6} {
        set total [expr {$total + $arrival}]
        incr count
      }
    }
  }
  if {$count == 0} {
    error "macro lead: no clk_core register has an arrival"
  }
  return [expr {$total / $count}]
}

set lead_block [ord::get_db_block]
set macro_gates {}
foreach inst [$lead_block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set sinks [clock_sinks [[$inst findITerm GCLK] getNet]]
  if {[llength $sinks] > 0 && [[[[lindex $sinks 0] getInst] getMaster] isBlock]} {
    lappend macro_gates $inst
  }
}

estimate_parasitics -placement
sta::worst_slack_cmd max
set register_mean [register_mean_ps]
set hoisted 0
set leads {}
foreach gate $macro_gates {
  set clock_pin [$gate findITerm CLK]
  set macro_pin [lindex [clock_sinks [[$gate findITerm GCLK] getNet]] 0]
  set needed [expr {$macro_clock_lead - ($register_mean - [late_arrival_ps [sta_pin $macro_pin]])}]
  if {$needed <= 0} continue
  set gate_arrival [late_arrival_ps [sta_pin $clock_pin]]
  set net [$clock_pin getNet]
  set chosen {}
  for {set level 0} {$level < 3} {incr level} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || ![is_clock_repeater $driver]} break
    set input [$driver findITerm A]
    set net [$input getNet]
    set chosen $net
    if {$gate_arrival - [late_arrival_ps [sta_pin $input]] >= $needed} break
  }
  if {$chosen ne {}} {
    $clock_pin disconnect
    $clock_pin connect $chosen
    incr hoisted
  }
}

# the lead as built, for the log
estimate_parasitics -placement
sta::worst_slack_cmd max
set register_mean [register_mean_ps]
foreach gate $macro_gates {
  set macro_pin [lindex [clock_sinks [[$gate findITerm GCLK] getNet]] 0]
  lappend leads [expr {$register_mean - [late_arrival_ps [sta_pin $macro_pin]]}]
}
puts [format "macro lead: %d of %d macro clock gates moved up the tree; lead %.1f to %.1f ps, mean %.1f ps" \
  $hoisted [llength $macro_gates] [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] \
  [expr {[tcl::mathop::+ {*}$leads] / [llength $leads]}]]
