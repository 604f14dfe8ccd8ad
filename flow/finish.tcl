source flow/settings.tcl
source flow/load.tcl

read_db $build_folder/9_route.odb
source flow/rc.tcl

# filler, supplies
filler_placement $filler_masters
global_connect
check_placement -verbose

write_db $build_folder/final.odb.tmp
file rename -force $build_folder/final.odb.tmp $build_folder/final.odb
