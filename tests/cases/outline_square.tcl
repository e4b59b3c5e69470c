# Deliberate test fault: the die and core are widened into squares of the same height.
# Usage: CHECK_DB=IN.odb FAULT_DB=OUT.odb openroad -no_init -no_splash -exit tests/cases/outline_square.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMin] + [$die dy]}] [$die yMax]]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [expr {[$core xMin] + [$core dy]}] [$core yMax]]
write_db $::env(FAULT_DB)
