# B0's post-route repair: A0's repair script (flow/eco.tcl), run as it is, with the B0 freeze on
# top, so that A0's script and its stage hash stay unchanged.
#
# The B0 rules freeze every register. The first B0 run, without this, resized 82 flops (77 of
# them SDFHx1 to SDFHx2); their nets were routed again, and a scan net with a resized load went
# from 56.9 to 75.5 ps at SS in sign-off. Setting the registers don't-touch also bars buffers at
# their pins (RSZ-3006), so the sequential cells are barred as targets of a resize instead, and
# every register's cell is compared once the repair is written.
set eco_b0_sequential {DFF* SDF* DHL* DLL* ICG*}
rename read_db eco_b0_read_db
proc read_db {args} {
  global eco_b0_registers eco_b0_sequential
  eco_b0_read_db {*}$args
  set eco_b0_registers {}
  foreach cell [all_registers -cells] {
    dict set eco_b0_registers [get_full_name $cell] [get_property $cell ref_name]
  }
  if {[dict size $eco_b0_registers] == 0} {
    error "eco_b0: no registers found in the database"
  }
  foreach pattern $eco_b0_sequential {
    set_dont_use [get_lib_cells */$pattern]
  }
  puts "eco_b0: [dict size $eco_b0_registers] registers, their cells barred from resizing"
}

# time of each step in the log
proc eco_b0_timed {command} {
  rename $command eco_b0_untimed_$command
  proc $command {args} [format {
    set start [clock milliseconds]
    set result [uplevel 1 [list eco_b0_untimed_%1$s {*}$args]]
    puts [format "eco_b0: %1$s took %%.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
    return $result
  } $command]
}

# Registers are frozen, so a register's net that the route takes over the limit cannot be trimmed
# by a faster driver afterwards (flow/eco_trim.tcl). Register nets get a margin instead. The step
# runs once A0's script has done its repairs, after its second hold repair and before it counts
# and legalizes the new cells, and is followed by setup and hold repair again.
rename source eco_b0_source
set eco_b0_hold_repairs 0
proc source {args} {
  set result [uplevel 1 [list eco_b0_source {*}$args]]
  if {[lindex $args end] eq "flow/repair_hold.tcl" && [incr ::eco_b0_hold_repairs] == 2} {
    eco_b0_register_margin
  }
  return $result
}

proc eco_b0_register_margin {} {
  global block eco_b0_register_margin cap_margin

  # register nets above the margin's slew, with the scan enable free as in the repair
  unset_case_analysis [get_ports scan_en]
  set limit 75.0
  set target [expr {$limit * (1.0 - $eco_b0_register_margin / 100.0)}]
  set_max_transition $target [current_design]
  set report $::report_folder/${::eco_name}_register_slew.rpt
  report_check_types -max_slew -violators > $report
  set_max_transition $limit [current_design]
  set nets {}
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {![regexp {^\s*(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin_name]} continue
    set net [[sta::sta_to_db_pin [sta::find_pin $pin_name]] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    if {[regexp {^(DFF|SDF|DHL|DLL)} [[[$driver getInst] getMaster] getName]]} {
      dict set nets [$net getName] 1
    }
  }
  close $file

  set max_length [rsz::check_max_wire_length 0 false]
  set instances [llength [$block getInsts]]
  foreach name [dict keys $nets] {
    rsz::repair_net_cmd [get_nets $name] $max_length $eco_b0_register_margin $cap_margin
  }
  set_case_analysis 0 [get_ports scan_en]
  puts "eco_b0: [dict size $nets] register nets over $target ps,\
    [expr {[llength [$block getInsts]] - $instances}] cells added for them"
  repair_timing -setup -skip_last_gasp
  uplevel #0 {source flow/repair_hold.tcl}
}

foreach command {read_spef repair_design repair_timing repair_tie_fanout detailed_placement global_route write_db report_checks report_check_types} {
  eco_b0_timed $command
}
source flow/eco.tcl

set changed 0
dict for {name master} $eco_b0_registers {
  set cell [get_cells -quiet $name]
  if {$cell eq "" || [get_property $cell ref_name] ne $master} {
    puts "eco_b0: register $name changed from $master"
    incr changed
  }
}
if {$changed} {
  file delete $eco_placed
  error "eco_b0: $changed registers changed against the B0 freeze"
}
puts "eco_b0: all [dict size $eco_b0_registers] registers keep their cells"
