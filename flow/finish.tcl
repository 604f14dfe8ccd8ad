source flow/settings.tcl
source flow/load.tcl

read_db $build_folder/10_eco.odb
source flow/rc.tcl

# filler, supplies
# The placer fills each threshold flavor's rows with its own filler, so every flavor's copies of
# the filler masters are given.
set fillers {}
foreach flavor $flavors {
  foreach master $filler_masters {
    lappend fillers [regsub {_L$} $master _$flavor]
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $build_folder/final.odb.tmp
file rename -force $build_folder/final.odb.tmp $build_folder/final.odb
