# Deliberately wrong routing: one signal net gets a 2 um wire on M8, which carries power only. The
# target check must fail on it.
set db [odb::dbDatabase_create]
odb::read_db $db $::env(DB)
set block [[$db getChip] getBlock]
set tech [$db getTech]

foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} break
}
lassign [[[lindex [$net getITerms] 0] getInst] getLocation] x y
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M8] ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 2000}] $y
$encoder end
puts "M8 wire on [$net getName]"

odb::write_db $db $::env(BAD_DB)
