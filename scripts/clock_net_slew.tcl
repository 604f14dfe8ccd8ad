# Transition on every pin of the clock network, tree buffers and gates included, against the
# specification's 75 ps for clock nets at every corner (Requirements, Timing). Sign-off's clock
# check reads only the clock pins of registers and macros, and its electrical check holds every
# pin to the design's signal limit: the timer applies the SDC's set_max_transition -data_path
# value to clock-network pins, and the -clock_path value to none of them. This check stands in
# for the clock-network pins until sign-off judges them.
#
# DB: the database. SPEF_FOLDER: sign-off's parasitics of it, SS.spef, TT.spef and FF.spef.
# TT_LIBRARIES: run-time copies of the kit's typical Liberty. CONSTRAINTS: the func constraints.
# REPORT: the output file. Exits 1 on a pin over the limit, or on anything it cannot measure.
source flow/settings.tcl

set limit_ps 75.0
set report_corners {SS TT FF}
if {![info exists ::env(TT_LIBRARIES)]} {
  puts "FAIL: no TT Liberty given (TT_LIBRARIES)"
  exit 1
}
set liberty_files [string map [list $library_folder $::env(TT_LIBRARIES)] $liberty_files]
set library_folder $::env(TT_LIBRARIES)
set stage_corners $report_corners
source flow/load.tcl

set database $::env(DB)
set report_file $::env(REPORT)
file mkdir [file dirname $report_file]
read_db $database
set block [ord::get_db_block]
if {[llength [get_cells -quiet clkbuf_*]] == 0} {
  puts "FAIL: no clock tree in $database"
  exit 1
}
source flow/rc.tcl
set ::clock_tree_built 1
if {[info exists ::env(CONSTRAINTS)]} {
  set constraint_file $::env(CONSTRAINTS)
}
source flow/read_constraints.tcl
set_propagated_clock [all_clocks]
foreach corner $report_corners {
  set spef $::env(SPEF_FOLDER)/$corner.spef
  if {![file exists $spef] || [file size $spef] == 0} {
    puts "FAIL: no parasitics for $corner at $spef"
    exit 1
  }
  read_spef -corner $corner $spef
}

proc slew {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set scene [list [sta::find_scene $corner]]
  return [expr {max([$vertex slew_scenes_string rise $scene max 0 3], [$vertex slew_scenes_string fall $scene max 0 3])}]
}

# the clock network's pins: every pin that the timer takes as carrying a clock
set clock_pins {}
set candidates [get_pins -hierarchical *]
foreach port [get_ports *] {
  lappend candidates [sta::find_pin [get_full_name $port]]
}
foreach pin $candidates {
  if {$pin ne "NULL" && [sta::is_clock $pin]} {
    lappend clock_pins $pin
  }
}
if {[llength $clock_pins] < 1000} {
  puts "FAIL: only [llength $clock_pins] clock-network pins found"
  exit 1
}

set lines {}
set failures 0
lappend lines "clock-network pins: [llength $clock_pins], limit $limit_ps ps at every corner"
foreach corner $report_corners {
  set over {}
  set worst 0.0
  set worst_pin ""
  foreach pin $clock_pins {
    set value [slew $pin $corner]
    if {$value > $worst} {
      set worst $value
      set worst_pin [get_full_name $pin]
    }
    if {$value > $limit_ps} {
      lappend over [list [get_full_name $pin] $value]
    }
  }
  lappend lines [format "%s: %d pins over, worst %.1f ps at %s" $corner [llength $over] $worst $worst_pin]
  foreach item [lsort -real -decreasing -index 1 $over] {
    lappend lines [format "  %-50s %6.1f ps" [string map {\\ {}} [lindex $item 0]] [lindex $item 1]]
  }
  incr failures [llength $over]
}

set report [open $report_file w]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report
if {$failures} {
  puts "FAIL: $failures clock-network pin corners over $limit_ps ps"
  exit 1
}
puts "PASS: no clock-network pin over $limit_ps ps at SS, TT or FF"
