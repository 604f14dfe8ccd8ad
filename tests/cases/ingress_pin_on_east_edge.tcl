# Deliberately wrong floorplan: in_data[0] moved from the west edge to the east edge. The
# floorplan check must fail on it.
source flow/settings.tcl
source flow/load.tcl
read_db $::env(DB)

set block [ord::get_db_block]
set die [$block getDieArea]
set east [expr {[$die xMax] / 1000.0}]
set middle [expr {[$die yMax] / 2000.0}]
place_pin -pin_name {in_data[0]} -layer M4 -location [list $east $middle] -pin_size {0.4 0.024} -force_to_die_boundary

write_db $::env(BAD_DB)
