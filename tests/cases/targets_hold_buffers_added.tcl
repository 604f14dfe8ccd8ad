# Deliberately padded netlist: 16,000 placed buffers are added, named the way repair_timing names
# its hold buffers. They take the hold-buffer area past 10% and the cell count past its ceiling.
# The target check must fail on both.
set db [odb::dbDatabase_create]
odb::read_db $db $::env(DB)
set block [[$db getChip] getBlock]

set master [$db findMaster BUFx6f_ASAP7_75t_L]
set core [$block getCoreArea]
for {set i 0} {$i < 16000} {incr i} {
  set inst [odb::dbInst_create $block $master hold[expr {9000000 + $i}]]
  $inst setLocation [$core xMin] [$core yMin]
  $inst setPlacementStatus PLACED
}

odb::write_db $db $::env(BAD_DB)
