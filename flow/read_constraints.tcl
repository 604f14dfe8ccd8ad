# A constraint whose object is missing only warns in OpenSTA, so the warnings are caught here.
utl::teeStringBegin
if {![info exists constraint_file]} {
  set constraint_file constraints/cft_func.sdc
}
read_sdc $constraint_file
set sdc_messages [utl::teeStringEnd]
if {[regexp -line {^.*(not found|no valid objects).*$} $sdc_messages line]} {
  error "the constraints name an object that does not exist: $line"
}
