# A clock gate whose registers spread over more than one clock cluster is copied, one copy for
# each group of its registers, and each copy is placed at its group's centre. The tree then
# reaches every gate as a sink near its registers, and no gated clock net crosses the block.

proc sink_groups {sinks extent max_count} {
  set groups [list $sinks]
  set done {}
  while {[llength $groups] > 0} {
    set group [lindex $groups 0]
    set groups [lrange $groups 1 end]
    set xs [lsort -integer [lmap sink $group {lindex $sink 0}]]
    set ys [lsort -integer [lmap sink $group {lindex $sink 1}]]
    set width [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {max($width, $height) <= $extent && [llength $group] <= $max_count} {
      lappend done $group
      continue
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $group]
    set half [expr {[llength $sorted] / 2}]
    lappend groups [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
  }
  return $done
}

set split_block [ord::get_db_block]
set split_dbu [$split_block getDbUnitsPerMicron]
set split_extent [expr {round($clock_gate_extent * $split_dbu)}]
set split_gates 0
set split_copies 0
foreach inst [$split_block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
  }
  set groups [sink_groups $sinks $split_extent $clock_gate_max_sinks]
  if {[llength $groups] < 2} continue
  incr split_gates

  set index 0
  foreach group $groups {
    set x [expr {round([::tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] / double([llength $group]))}]
    set y [expr {round([::tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
    if {$index == 0} {
      set gate $inst
    } else {
      set gate [odb::dbInst_create $split_block [$inst getMaster] "[$inst getName]_split$index"]
      foreach pin {CLK ENA SE} {
        [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $split_block "[$gated getName]_split$index"]
      $net setSigType [$gated getSigType]
      [$gate findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $net
      }
      incr split_copies
    }
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    incr index
  }
}
global_connect
puts "clock gates split: $split_gates gates, $split_copies copies"
