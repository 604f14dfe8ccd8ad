source flow/settings.tcl
source flow/load.tcl

read_db $build_folder/4_gpl.odb
source flow/rc.tcl

set block [ord::get_db_block]

# The clock port behind a clock pin, through buffers, inverters and clock gates.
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
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# The flop or port that drives a net, looking through buffers and inverters.
proc data_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return $bterm
      }
    }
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

# scan flops by clock
set flops {clk_core {} clk_reg {}}
set clock_of {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $clock]} {
    error "scan flop [$inst getName] is clocked from '$clock'"
  }
  dict lappend flops $clock $inst
  dict set clock_of $inst $clock
}
puts "scan flops: [dict size $clock_of], clk_core [llength [dict get $flops clk_core]], clk_reg [llength [dict get $flops clk_reg]]"

# A synchronizer's first stage takes its data from a flop of the other clock. No chain may end on
# one, since its output would then reach a port as well as the second stage.
proc first_stage {inst} {
  set source [data_source [[$inst findITerm D] getNet]]
  if {$source eq "" || [string match *dbBTerm* $source] || ![dict exists $::clock_of $source]} {
    return 0
  }
  return [expr {[dict get $::clock_of $source] ne [dict get $::clock_of $inst]}]
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Core chains by location: the flops are cut into sixteen columns of equal count from west to
# east. Each chain runs north up the west half of its column and back south down the east half,
# so that both ends lie near the scan pins on the south edge.
proc column_order {insts} {
  set placed [lmap inst $insts {list {*}[location $inst] $inst}]
  set by_x [lsort -integer -index 0 $placed]
  set half [expr {[llength $by_x] / 2}]
  set up [lsort -integer -index 1 [lrange $by_x 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 1 [lrange $by_x $half end]]
  return [lmap entry [concat $up $down] {lindex $entry 2}]
}

set core_flops [lsort -integer -index 0 [lmap inst [dict get $flops clk_core] {list [lindex [location $inst] 0] $inst}]]
set chains {}
set count [llength $core_flops]
for {set chain 0} {$chain < $core_chain_count} {incr chain} {
  set first [expr {$chain * $count / $core_chain_count}]
  set last [expr {($chain + 1) * $count / $core_chain_count - 1}]
  dict set chains $chain [column_order [lmap entry [lrange $core_flops $first $last] {lindex $entry 1}]]
}
dict set chains $register_chain [column_order [dict get $flops clk_reg]]

# stitch: scan_in to SI, QN to the next SI, the last QN to scan_out
foreach {chain members} $chains {
  set end [expr {[llength $members] - 1}]
  set index $end
  while {$index >= 0 && [first_stage [lindex $members $index]]} {
    incr index -1
  }
  if {$index < 0} {
    error "chain $chain holds only synchronizer first stages"
  }
  if {$index != $end} {
    set last [lindex $members $end]
    lset members $end [lindex $members $index]
    lset members $index $last
  }

  set previous [[$block findBTerm scan_in\[$chain\]] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block scan_in\[$chain\]]
    [$block findBTerm scan_in\[$chain\]] connect $previous
  }
  foreach inst $members {
    [$inst findITerm SI] disconnect
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  set output [$block findBTerm scan_out\[$chain\]]
  set tie [$output getNet]
  $output disconnect
  if {$tie ne "NULL" && [llength [$tie getITerms]] <= 1 && [llength [$tie getBTerms]] == 0} {
    foreach iterm [$tie getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tie
  } elseif {$tie ne "NULL"} {
    # The tie-low net feeds other pins too. It keeps them under a name of its own, since a netlist
    # would otherwise short the port to the tie cell through the shared name.
    $tie rename [string map {[ _ ] {}} [$tie getName]]_tie
  }
  $output connect $previous
  puts "chain $chain: [llength $members] flops, ends on [[lindex $members end] getName]"
}

write_db $build_folder/5_stitch.odb.tmp
file rename -force $build_folder/5_stitch.odb.tmp $build_folder/5_stitch.odb
