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
