# Deliberate test fault: a table macro is moved into the northeast keep-out and a fetch pin to the east edge.
# Usage: FAULT_DB=OUT.odb openroad -db PLACED.odb -exit tests/cases/floorplan_moved.tcl
set block [ord::get_db_block]
set core [$block getCoreArea]

foreach inst [$block getInsts] {
    if {[regexp {u_bank_1\M.*u_way_3\M} [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {[$core xMax] - [[$inst getMaster] getWidth]}] [expr {[$core yMax] - [[$inst getMaster] getHeight]}]
        $inst setPlacementStatus FIRM
    }
}

set die_x1 [expr {double([[$block getDieArea] xMax]) / [$block getDbUnitsPerMicron]}]
set box [[lindex [[$block findBTerm "fb_valid\[0\]"] getBPins] 0] getBBox]
set y [expr {double([$box yMin] + [$box yMax]) / 2 / [$block getDbUnitsPerMicron]}]
place_pin -pin_name "fb_valid\[0\]" -layer M4 -location [list [expr {$die_x1 - 0.096}] $y] -pin_size {0.192 0.024}

write_db $::env(FAULT_DB)
