# Deliberately wrong outline: the die is made 5% wider, so height over width is about 1.24. The
# target check must fail on it.
set db [odb::dbDatabase_create]
odb::read_db $db $::env(DB)
set block [[$db getChip] getBlock]

set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + [$die dx] / 20}] [$die yMax]]

odb::write_db $db $::env(BAD_DB)
