# The scan enable is lifted from case analysis for hold repair, so that the shift paths between
# neighbouring flops get their buffers too. Its own paths to the scan and clock-gate enables are
# left out: both modes hold it constant, and it is timed against both clocks at once.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
source flow/read_constraints.tcl
