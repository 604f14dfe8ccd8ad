# A constraint whose object is missing only warns in OpenSTA, so the warnings are caught here.
utl::teeStringBegin
read_sdc constraints/cft_func.sdc
set sdc_messages [utl::teeStringEnd]
if {[regexp -line {^.*(not found|no valid objects).*$} $sdc_messages line]} {
  error "the constraints name an object that does not exist: $line"
}
