source flow/settings.tcl
source flow/load.tcl
read_db $::env(DB)

set block [ord::get_db_block]
set output_folder $::env(SCAN_FOLDER)
file mkdir $output_folder

set problems 0
proc problem {message} {
  puts "FAIL: $message"
  incr ::problems
}

# The output ports and cell input pins reached from a net through buffers and inverters, each with
# the number of inverters on the way.
proc loads_behind {net inversions} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list $bterm $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|CKBUF)} $master]} {
      set step 0
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      set step 1
    } else {
      lappend found [list $iterm $inversions]
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[loads_behind [$output getNet] [expr {$inversions + $step}]]
      }
    }
  }
  return $found
}

proc pin_name {object} {
  if {[string match *dbBTerm* $object]} {
    return [$object getName]
  }
  return "[[$object getInst] getName]/[[$object getMTerm] getName]"
}

# The scan inputs and scan outputs behind a chain net.
proc chain_loads {net} {
  set found {}
  foreach load [loads_behind $net 0] {
    set object [lindex $load 0]
    if {[string match *dbBTerm* $object]} {
      if {[string match {scan_out\[*} [$object getName]]} {
        lappend found $load
      }
    } elseif {[string match SDFH* [[[$object getInst] getMaster] getName]] && [[$object getMTerm] getName] eq "SI"} {
      lappend found $load
    }
  }
  return $found
}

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
    } elseif {[regexp {^(BUF|INV|HB|CKBUF|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# scan flops and clock gates
set scan_flops {}
set clock_gates {}
set masters {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  dict set masters $master [$inst getMaster]
  if {[string match SDFH* $master]} {
    lappend scan_flops $inst
  } elseif {[string match ICG* $master]} {
    lappend clock_gates $inst
  }
}
puts "scan flops: [llength $scan_flops], clock gates: [llength $clock_gates]"

# every SE pin on scan_en without inversion
set enabled {}
foreach load [loads_behind [[$block findBTerm scan_en] getNet] 0] {
  lassign $load object inversions
  if {$inversions % 2 == 0} {
    dict set enabled [pin_name $object] 1
  }
}
set unenabled {}
foreach inst [concat $scan_flops $clock_gates] {
  if {![dict exists $enabled [$inst getName]/SE]} {
    lappend unenabled [$inst getName]
  }
}
if {[llength $unenabled] > 0} {
  problem "[llength $unenabled] scan flops or clock gates take SE from elsewhere than scan_en, first [lindex $unenabled 0]"
}

# Each chain is followed from its scan input, one scan flop at a time, until it reaches an output
# port. A hop's inversions exclude the flop's own, since every SDFH drives QN only.
set chain_count [expr {$core_chain_count + 1}]
set chain_of {}
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set clock [expr {$chain == $register_chain ? "clk_reg" : "clk_core"}]
  set from "scan_in\[$chain\]"
  set net [[$block findBTerm $from] getNet]
  set members {}
  set hops {}
  set end ""
  while {1} {
    if {$net eq "NULL"} {
      problem "chain $chain: $from drives no net"
      break
    }
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      problem "chain $chain: $from reaches [llength $loads] scan inputs or ports, expected one"
      break
    }
    lassign [lindex $loads 0] object inversions
    lappend hops $inversions
    if {[string match *dbBTerm* $object]} {
      set end [$object getName]
      if {$end ne "scan_out\[$chain\]"} {
        problem "chain $chain: $from reaches $end, expected scan_out\[$chain\]"
      }
      break
    }
    set inst [$object getInst]
    set name [$inst getName]
    if {[dict exists $chain_of $name]} {
      problem "chain $chain: $from reaches $name, already in chain [dict get $chain_of $name]"
      break
    }
    dict set chain_of $name $chain
    lappend members $inst
    set source [clock_source [[$inst findITerm CLK] getNet]]
    if {$source ne $clock} {
      problem "chain $chain: $name is clocked from '$source', expected $clock"
    }
    set from $name
    set net [[$inst findITerm QN] getNet]
  }
  dict set chains $chain [list $members $hops $end]
}

set outside {}
foreach inst $scan_flops {
  if {![dict exists $chain_of [$inst getName]]} {
    lappend outside [$inst getName]
  }
}
if {[llength $outside] > 0} {
  problem "[llength $outside] scan flops are in no chain, first [lindex $outside 0]"
}
puts "scan flops in chains: [dict size $chain_of] of [llength $scan_flops]"

# Chain list and the testbench's table. The parity counts every flop and every inverter between
# scan_in and scan_out.
set listing [open $output_folder/chains.txt w]
set table [open $output_folder/chains.tb w]
dict for {chain entry} $chains {
  lassign $entry members hops end
  set inversions [expr {[llength $members] + [tcl::mathop::+ 0 {*}$hops]}]
  set parity [expr {$inversions % 2}]
  puts $listing "chain $chain length [llength $members] inversions $inversions parity $parity end [expr {$end eq "" ? "none" : $end}]"
  set from "scan_in\[$chain\]"
  foreach inst $members hop $hops {
    set to [expr {$inst eq "" ? $end : [$inst getName]}]
    puts $listing "  [string map {\\ {}} $from] -> [string map {\\ {}} $to] inverters $hop"
    set from $to
  }
  puts $table "$chain [llength $members] $parity"
  puts [format "chain %2d: %5d flops, parity %d, ends on %s" $chain [llength $members] $parity \
    [expr {$end eq "" ? "none" : $end}]]
}
close $listing
close $table

# A net that carries a port's name but not its signal becomes a second driver of that port in the
# written netlist.
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    problem "net [$net getName] is not on port [$bterm getName] but takes its name in the netlist"
  }
}

# The netlist leaves out power pins. Cells without signal pins (taps, fillers) get empty modules.
write_verilog $output_folder/netlist.v
set physical [open $output_folder/physical_cells.v w]
dict for {name master} $masters {
  set signals [lsearch -all -inline -not -regexp [lmap mterm [$master getMTerms] {$mterm getSigType}] {POWER|GROUND}]
  if {[llength $signals] == 0} {
    puts $physical "module $name;\nendmodule"
  }
}
close $physical

if {$problems > 0} {
  puts "SCAN TRACE FAIL: $problems problems"
  exit 1
}
puts "SCAN TRACE PASS"
