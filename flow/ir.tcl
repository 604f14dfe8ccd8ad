source flow/settings.tcl
source flow/load.tcl

read_db $build_folder/6_dpl.odb
source flow/rc.tcl
source flow/read_constraints.tcl
set block [ord::get_db_block]
set report_folder $build_folder/reports

# Standard cells toggle at a fixed rate. Each macro draws its Liberty power with both clocks
# running every cycle plus the adder that sign-off puts on it, so the estimate covers 128 mW of
# macros.
set_power_activity -global -activity $cell_activity -duty 0.5
estimate_parasitics -placement
report_power > $report_folder/power_estimate.rpt
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power_mw $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $macro_power_mw $master] * 1e-3}]
  }
}

# static drop on each rail, fed from the M9 supply pins
set summary [open $report_folder/ir_summary.txt w]
set failed 0
foreach net {VDD VSS} {
  set voltages $report_folder/ir_$net.csv
  analyze_power_grid -net $net -source_type FULL -voltage_file $voltages
  set handle [open $voltages]
  gets $handle
  set worst 0.0
  while {[gets $handle line] >= 0} {
    set voltage [lindex [split $line ,] end]
    set drop [expr {$net eq "VDD" ? $supply_voltage - $voltage : $voltage}]
    set worst [expr {max($worst, $drop)}]
  }
  close $handle
  set share [expr {$worst / $supply_voltage}]
  puts $summary [format "%s worst_drop_mv %.1f drop_pct %.2f" $net [expr {1000 * $worst}] [expr {100 * $share}]]
  puts [format "%s: worst static drop %.1f mV, %.2f%% of %.2f V" $net [expr {1000 * $worst}] [expr {100 * $share}] $supply_voltage]
  if {$share > $max_ir_drop} {
    incr failed
  }
}
close $summary
if {$failed} {
  error "static drop above [expr {100 * $max_ir_drop}]% of the supply"
}
