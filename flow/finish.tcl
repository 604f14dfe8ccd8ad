source flow/settings.tcl
source flow/load.tcl

read_db $build_folder/9_route.odb
source flow/rc.tcl
set block [ord::get_db_block]

# filler, supplies
filler_placement $filler_masters
global_connect
check_placement -verbose

# Stitching takes a scan output port off its tie-low net, which keeps the port's name while it
# still feeds other pins. A netlist written with that name would short the port to the tie cell.
foreach net [$block getNets] {
  set name [$net getName]
  set port [$block findBTerm $name]
  if {$port ne "NULL" && [$port getNet] ne $net} {
    set new_name [string map {[ _ ] {}} $name]_tie
    puts "net $name is not on port $name and is renamed $new_name"
    $net rename $new_name
  }
}

write_db $build_folder/final.odb.tmp
file rename -force $build_folder/final.odb.tmp $build_folder/final.odb
