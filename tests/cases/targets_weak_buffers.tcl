# Deliberately weak netlist: every buffer is swapped for the smallest one of its threshold
# voltage, so that many nets exceed 75 ps. The target check must fail on the B0 headroom.
set db [odb::dbDatabase_create]
odb::read_db $db $::env(DB)
set block [[$db getChip] getBlock]

set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^BUFx[0-9]+f?_ASAP7_75t_(L|R|SL)$} $name -> flavor] || [string match BUFx2_* $name]} continue
  if {[$inst swapMaster [$db findMaster BUFx2_ASAP7_75t_$flavor]]} {
    incr swapped
  }
}
puts "swapped $swapped buffers"

odb::write_db $db $::env(BAD_DB)
