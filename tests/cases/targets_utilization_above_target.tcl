# Deliberately crowded floorplan: buffers worth 3% of the core area are added, which takes the
# floorplan's utilization out of its tolerance. The target check must fail on it.
set db [odb::dbDatabase_create]
odb::read_db $db $::env(DB)
set block [[$db getChip] getBlock]

set master [$db findMaster BUFx12f_ASAP7_75t_L]
set core [$block getCoreArea]
set extra [expr {0.03 * [$core dx] * [$core dy]}]
set count [expr {int(ceil($extra / ([$master getWidth] * [$master getHeight])))}]
for {set i 0} {$i < $count} {incr i} {
  odb::dbInst_create $block $master crowding_buffer_$i
}
puts "added $count buffers"

odb::write_db $db $::env(BAD_DB)
