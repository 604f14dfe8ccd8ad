# Stitching by location comes before the clock tree, so a shift path can run between flops on
# different branches of the tree, whose skew and derates cost hold buffers. Once the tree is
# built, each chain keeps its flops and its last flop, and the others are ordered again.

proc arrival_ps {inst} {
  set vertex [lindex [[sta::find_pin "[$inst getName]/CLK"] vertices] 0]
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

# the scan inputs, or the pin that leads to a scan output, behind a net through buffers
proc chain_loads {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found $iterm
    } elseif {[regexp {^BUF} $master]} {
      set output [[$inst findITerm Y] getNet]
      set behind [chain_loads $output]
      if {[llength [$output getBTerms]] > 0 && [string match output* [$inst getName]]} {
        lappend found $iterm
      } else {
        lappend found {*}$behind
      }
    }
  }
  return $found
}

set restitch_block [ord::get_db_block]
set restitched 0
foreach port [$restitch_block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$port getName] -> chain]} continue

  # trace the chain from its input port
  set head [$port getNet]
  set loads [chain_loads $head]
  if {[llength $loads] != 1} {
    error "scan_in\[$chain\] reaches [llength $loads] scan inputs"
  }
  set head [[lindex $loads 0] getNet]
  set members {}
  set load [lindex $loads 0]
  while {[string match *dbITerm* $load] && [[$load getMTerm] getName] eq "SI"} {
    set inst [$load getInst]
    lappend members $inst
    set loads [chain_loads [[$inst findITerm QN] getNet]]
    if {[llength $loads] != 1} {
      error "chain $chain: [$inst getName] reaches [llength $loads] scan inputs or outputs"
    }
    set load [lindex $loads 0]
  }
  set tail $load

  # Flops on one leaf net of the tree share their whole clock path, so a shift path between them
  # carries no skew and no derate past the common point. The chain takes each leaf's flops in a
  # row, and the leaves by arrival band, latest first, then by location.
  set last [lindex $members end]
  set leaves {}
  foreach inst [lrange $members 0 end-1] {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set entries {}
  dict for {leaf insts} $leaves {
    set arrival 0.0
    set x 0
    set y 0
    foreach inst $insts {
      set arrival [expr {$arrival + [arrival_ps $inst]}]
      lassign [$inst getLocation] inst_x inst_y
      incr x $inst_x
      incr y $inst_y
    }
    set count [llength $insts]
    set band [expr {int(floor($arrival / $count / $restitch_band_ps))}]
    lappend entries [list $band [expr {$y / $count / $restitch_strip_dbu}] [expr {$x / $count}] $insts]
  }
  set ordered {}
  set bands {}
  foreach entry $entries {
    dict lappend bands [lindex $entry 0] $entry
  }
  foreach band [lsort -integer -decreasing [dict keys $bands]] {
    set strip_order 0
    foreach strip [lsort -integer -unique [lmap entry [dict get $bands $band] {lindex $entry 1}]] {
      set strip_entries [lsearch -all -inline -index 1 -integer [dict get $bands $band] $strip]
      set direction [expr {$strip_order % 2 ? "-decreasing" : "-increasing"}]
      foreach entry [lsort -integer $direction -index 2 $strip_entries] {
        set insts [lindex $entry 3]
        lappend ordered {*}[lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $insts]
      }
      incr strip_order
    }
  }
  lappend ordered $last

  # connect in the new order
  set previous $head
  foreach inst $ordered {
    set pin [$inst findITerm SI]
    $pin disconnect
    $pin connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  $tail disconnect
  $tail connect $previous
  incr restitched [llength $ordered]
}

# buffers left without loads
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$restitch_block getInsts] {
    if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set found 1
    }
  }
}
puts "restitched $restitched scan flops by clock arrival, removed $removed unloaded buffers"
