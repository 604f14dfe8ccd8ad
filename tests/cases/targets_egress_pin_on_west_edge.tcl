# Deliberately wrong pin: out_data[0] moved from the east edge to the west edge. The target check
# must fail on it.
read_db $::env(DB)

set block [ord::get_db_block]
set die [$block getDieArea]
set west [expr {[$die xMin] / 1000.0}]
set middle [expr {[$die yMax] / 2000.0}]
place_pin -pin_name {out_data[0]} -layer M4 -location [list $west $middle] -pin_size {0.4 0.024} -force_to_die_boundary

write_db $::env(BAD_DB)
