source flow/settings.tcl
source flow/load.tcl

read_db $build_folder/2_pdn.odb
source flow/rc.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# Flops fed from a net through buffers and inverters only.
proc flops_behind {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[flops_behind [$output getNet]]
        }
      }
    } elseif {[regexp {^(DFF|SDF)} $master] && [[$iterm getMTerm] getName] eq "D"} {
      lappend found $inst
    }
  }
  return $found
}

# The two flops of each reset synchronizer stay plain flops: the first stage meets the reset pin
# itself, and the second is the only load of the first.
set excluded {}
foreach port $reset_ports {
  set first [flops_behind [[$block findBTerm $port] getNet]]
  if {[llength $first] != 1} {
    error "$port reaches [llength $first] flops, expected the first stage of one synchronizer"
  }
  set second [flops_behind [[[lindex $first 0] findITerm QN] getNet]]
  if {[llength $second] != 1} {
    error "the first stage behind $port feeds [llength $second] flops, expected one"
  }
  lappend excluded {*}$first {*}$second
  puts "reset synchronizer of $port: [lmap inst [concat $first $second] {$inst getName}]"
}

# swap every other flop for the scan flop of the same drive and threshold voltage
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx[0-9])_ASAP7_75t_(\w+)$} $master -> function flavor]} continue
  if {$inst in $excluded} {
    incr kept
    continue
  }
  set scan_master [$db findMaster [dict get $scan_masters $function]_ASAP7_75t_$flavor]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  # Until the chains are stitched by location after placement, each scan flop shifts into itself,
  # which keeps SI driven and timed.
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}
puts "scan flops: $swapped, plain flops kept: $kept"
if {$kept != 2 * [llength $reset_ports]} {
  error "kept $kept plain flops, expected the reset synchronizers only"
}

foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]] && $inst ni $excluded} {
    error "flop [$inst getName] ([[$inst getMaster] getName]) has no scan equivalent"
  }
}

global_connect

write_db $build_folder/3_scan.odb.tmp
file rename -force $build_folder/3_scan.odb.tmp $build_folder/3_scan.odb
