set_thread_count $thread_count

# technology, cells and macros
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

source $platform_folder/liberty_suppressions.tcl

# Standard cells come first, so that the session's units are their ps and fF. From the clock tree
# on, the slow corner times setup and the fast corner hold. The macros have one typical view, which
# serves both.
if {[info exists stage_corners]} {
  define_corners {*}$stage_corners
  foreach timing_corner $stage_corners {
    foreach lib [string map [list _${corner}_nldm _${timing_corner}_nldm] $liberty_files] {
      read_liberty -corner $timing_corner $lib
    }
    foreach lib $macro_liberty_files {
      read_liberty -corner $timing_corner $lib
    }
  }
} else {
  foreach lib [concat $liberty_files $macro_liberty_files] {
    read_liberty $lib
  }
}
