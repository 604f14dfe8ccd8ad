# Deliberately broken chains: the first flop of chain 3 takes its scan input from the first flop of
# chain 5. Both chains are cut, and the scan check must fail on them.
source flow/settings.tcl
source flow/load.tcl
read_db $::env(DB)

set block [ord::get_db_block]

# the first scan input behind a port, through buffers
proc first_scan_input {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
    if {[regexp {^(BUF|HB)} $master]} {
      set found [first_scan_input [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

set victim [first_scan_input [[$block findBTerm {scan_in[3]}] getNet]]
set source [first_scan_input [[$block findBTerm {scan_in[5]}] getNet]]
set source_output [[[$source getInst] findITerm QN] getNet]
puts "[[$victim getInst] getName]/SI now from [[$source getInst] getName]/QN"
$victim disconnect
$victim connect $source_output

write_db $::env(BAD_DB)
