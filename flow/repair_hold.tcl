# The scan enable is lifted from case analysis for hold repair, so that the shift paths between
# neighbouring flops get their buffers too. Its own paths to the scan and clock-gate enables are
# left out: both modes hold it constant, and it is timed against both clocks at once.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
# Hold buffers are the kit's delay cells (HB1xp67 to HB4xp67), which the placement's don't-use
# list bars with the other weak cells: HB4xp67 gives 32 ps at FF for 0.102 um2, against 14 ps for
# 0.073 um2 from BUFx2. On the closure pass's clock tree this halved the hold buffers (2,242
# against 4,483) for less area. Other buffers are barred for the repair and freed after it.
foreach lib_cell [get_lib_cells *] {
  if {[regexp {^BUF} [get_name $lib_cell]]} {
    set_dont_use $lib_cell
  }
}
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin $hold_margin
foreach lib_cell [get_lib_cells *] {
  if {[regexp {^(BUF|HB)} [get_name $lib_cell]]} {
    unset_dont_use $lib_cell
  }
}
set_dont_use $placement_dont_use
source flow/read_constraints.tcl
