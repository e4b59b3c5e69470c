# Deliberate test fault: a VDD strap on M5 and a wire of the net of l2_req_valid on M6 are drawn into the
# northeast keep-out.
# Usage: FAULT_DB=OUT.odb openroad -db PLACED.odb -exit tests/cases/keepout_wired.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set x [expr {[$core xMax] - 15 * $dbu}]
set y [expr {[$core yMax] - 15 * $dbu}]

set strap [lindex [[$block findNet VDD] getSWires] 0]
odb::dbSBox_create $strap [$tech findLayer M5] $x [expr {[$core yMax] - 40 * $dbu}] [expr {$x + 120}] [$core yMax] STRIPE

set net [[$block findBTerm l2_req_valid] getNet]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M6] ROUTED
$encoder addPoint [expr {$x - 20 * $dbu}] $y
$encoder addPoint $x $y
$encoder end

write_db $::env(FAULT_DB)
