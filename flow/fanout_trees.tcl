# Buffer trees by location for the high-fanout signal nets (scan enable, resets, enables), built
# before any repair: the resizer re-estimates a net each time one of its loads changes, which is
# quadratic on nets of thousands of pins.
proc buffer_by_location {net max_fanout buffer_cell} {
  global fanout_buffers
  set previous 0
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set box [[$iterm getInst] getBBox]
        lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
          [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
      }
    }
    if {[llength $loads] <= $max_fanout || [llength $loads] == $previous} {
      return
    }
    set previous [llength $loads]
    set groups [list $loads]
    set split_x 1
    while {[llength [lindex $groups 0]] > $max_fanout} {
      set next {}
      foreach group $groups {
        set sorted [lsort -integer -index [expr {$split_x ? 0 : 1}] $group]
        set half [expr {[llength $sorted] / 2}]
        lappend next [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
      }
      set groups [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $next]
      set split_x [expr {!$split_x}]
    }
    set net_name [$net getName]
    foreach group $groups {
      set x 0
      set y 0
      set pins {}
      foreach load $group {
        lassign $load load_x load_y pin
        incr x $load_x
        incr y $load_y
        lappend pins $pin
      }
      set count [llength $group]
      incr fanout_buffers
      insert_buffer -buffer_cell $buffer_cell -load_pins $pins -net $net_name \
        -location [list [expr {$x / $count / 1000.0}] [expr {$y / $count / 1000.0}]] \
        -buffer_name fanout_buffer_$fanout_buffers -net_name fanout_net_$fanout_buffers
    }
  }
}

proc drives_clock_pins {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK clk rclk wclk}} {
      return 1
    }
  }
  return 0
}
