set_thread_count $thread_count

# technology, cells and macros
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

source $platform_folder/liberty_suppressions.tcl

# Standard cells come first, so that the session's units are their ps and fF.
foreach lib [concat $liberty_files $macro_liberty_files] {
  read_liberty $lib
}
