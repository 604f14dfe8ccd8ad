# Deliberately wrong grid: the VDD straps on M9 are removed. The target check must fail on it.
set db [odb::dbDatabase_create]
odb::read_db $db $::env(DB)
set block [[$db getChip] getBlock]

set removed 0
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
puts "removed $removed M9 shapes"

odb::write_db $db $::env(BAD_DB)
