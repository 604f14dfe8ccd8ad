# Deliberately leaky netlist: every third low-threshold cell is swapped for its SLVT twin, about a
# third of the cells. The target check must fail on it.
set db [odb::dbDatabase_create]
odb::read_db $db $::env(DB)
set block [[$db getChip] getBlock]

set seen 0
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_L $name]} continue
  if {[incr seen] % 3 != 0} continue
  set twin [$db findMaster [string range $name 0 end-1]SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "swapped $swapped cells"

odb::write_db $db $::env(BAD_DB)
