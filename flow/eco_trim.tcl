source flow/settings.tcl
set stage_corners $eco_corners
source flow/load.tcl

set eco_input $::env(ECO_INPUT)
set eco_output $::env(ECO_OUTPUT)
set eco_name [file rootname [file tail $eco_output]]
set report_folder $build_folder/reports
set constraint_file $::env(CONSTRAINTS)

read_db $eco_input
source flow/rc.tcl
set ::clock_tree_built 1
source flow/read_constraints.tcl
set_propagated_clock [all_clocks]
foreach timing_corner $stage_corners {
  read_spef -corner $timing_corner $::env(ECO_PARASITICS)/$timing_corner.spef
}
set block [ord::get_db_block]

# The route changes the wires beside the nets that it routes, so that a few pins end over the
# limit on sign-off's extraction of the routed database. Their drivers are swapped to the SLVT
# cell of the same function and size, whose layout is the same, so that no wire changes. A swap
# that takes hold under zero at a corner is undone.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set limit 75.0

proc slew_violations {} {
  global report_folder eco_name
  set report $report_folder/${eco_name}_slew.rpt
  report_check_types -max_slew -violators > $report
  set pins {}
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*(\S+)\s+[-\d.]+\s+([-\d.]+)\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin_name slew]} {
      lappend pins [list $pin_name $slew]
    }
  }
  close $file
  return $pins
}

proc worst_hold {} {
  return [sta::time_sta_ui [sta::worst_slack_cmd min]]
}

set hold_before [worst_hold]
set swapped {}
set failed {}
for {set pass 1} {$pass <= 3} {incr pass} {
  set violations [slew_violations]
  puts "eco: pass $pass, [llength $violations] pins over $limit ps, worst hold [format %.1f [worst_hold]] ps"
  if {[llength $violations] == 0} break
  foreach item $violations {
    lassign $item pin_name slew
    set net [[sta::sta_to_db_pin [sta::find_pin $pin_name]] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      lappend failed "$pin_name $slew ps: no cell drives its net"
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $swapped [$inst getName]]} continue
    if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} $name] || [$net getSigType] eq "CLOCK" || ![string match *_L $name]} {
      lappend failed "$pin_name $slew ps: driver [$inst getName] ($name) is frozen or has no faster flavor"
      continue
    }
    set faster [[ord::get_db] findMaster [regsub {_L$} $name _SL]]
    if {$faster eq "NULL" || [$faster getWidth] != [$master getWidth] || [$faster getHeight] != [$master getHeight]} {
      lappend failed "$pin_name $slew ps: no SLVT cell of the same size for $name"
      continue
    }
    $inst swapMaster $faster
    set hold [worst_hold]
    if {$hold < min(0.0, $hold_before)} {
      $inst swapMaster $master
      lappend failed "$pin_name $slew ps: SLVT driver [$inst getName] takes hold to [format %.1f $hold] ps"
      continue
    }
    dict set swapped [$inst getName] [list $name [$faster getName] $pin_name $slew]
    puts "eco: [$inst getName] $name to [$faster getName] for $pin_name at $slew ps"
  }
}

set summary [open $report_folder/${eco_name}_swaps.txt w]
dict for {inst_name item} $swapped {
  puts $summary "$inst_name $item"
}
close $summary
set violations [slew_violations]
puts "eco: [dict size $swapped] drivers swapped, [llength $violations] pins over $limit ps,\
  setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, hold [format %.1f [worst_hold]] ps"
if {[llength $violations] > 0} {
  puts [join $failed \n]
  error "eco: [llength $violations] pins over $limit ps left"
}

write_db $eco_output.tmp
file rename -force $eco_output.tmp $eco_output
