source flow/settings.tcl
source flow/load.tcl

set eco_placed $::env(ECO_PLACED)
set eco_output $::env(ECO_OUTPUT)
set eco_name [file rootname [file tail $eco_output]]
set report_folder $build_folder/reports

read_db $eco_placed
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

# The router can stop on a pin of an untouched net whose old wire reaches the pin where no access
# point is left (DRT-1231). A second route in the same session then leaves violations that it never
# works on, so the stop only lists the pin, and make starts a new session, in which the nets of
# every listed pin lose their wires first.
set retry_file $eco_placed.retry
if {[file exists $retry_file]} {
  set retry [open $retry_file]
  foreach {inst_name pin_name} [read $retry] {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "eco: no instance $inst_name for the pin without access"
    }
    set net [[$inst findITerm $pin_name] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco: wires of [$net getName] removed for the pin without access $inst_name/$pin_name"
  }
  close $retry
}

utl::teeStringBegin
set route_failed [catch {
  detailed_route -output_drc $report_folder/${eco_name}_drc.rpt -drc_report_iter_step 1 \
    -droute_end_iter $last_route_iteration -verbose 1
} route_error]
set route_log [utl::teeStringEnd]
if {$route_failed} {
  # the router prints "Pin INST/PIN does not have access point", INST as the database holds it
  set pins [regexp -all -inline {Pin (\S+)/(\S+) does not have access point} $route_log]
  if {![string match *DRT-1231* "$route_error $route_log"] || [llength $pins] == 0} {
    error $route_error
  }
  set retry [open $retry_file a]
  foreach {line inst_name pin_name} $pins {
    puts $retry [list $inst_name $pin_name]
  }
  close $retry
  error "eco: route stopped on DRT-1231 at [expr {[llength $pins] / 3}] pins, listed in $retry_file"
}

set drc_report [open $report_folder/${eco_name}_drc.rpt]
set violations [regexp -all {violation type:} [read $drc_report]]
close $drc_report
if {$violations > 0} {
  error "eco: $violations router violations left"
}
check_antennas

write_db $eco_output.tmp
file rename -force $eco_output.tmp $eco_output
