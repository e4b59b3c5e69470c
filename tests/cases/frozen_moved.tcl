# Deliberate test fault: one register is moved by ten sites and one VDD strap on M6 is cut in the middle.
# Usage: CHECK_DB=IN.odb FAULT_DB=OUT.odb openroad -no_init -no_splash -exit tests/cases/frozen_moved.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# REGISTER
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
        set site_width [[[$inst getMaster] getSite] getWidth]
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + 10 * $site_width}] $y
        puts "fault: [$inst getName] moved by [expr {10.0 * $site_width / $dbu}] um"
        break
    }
}

# STRAP
# The longest VDD wire on M6 is split into two, with 1 um missing between them.
set strap ""
set length 0
foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M6" && [$box getDX] > $length} {
            set strap $box
            set length [$box getDX]
        }
    }
}
set swire [$strap getSWire]
set layer [$strap getTechLayer]
set type [$strap getWireShapeType]
lassign [list [$strap xMin] [$strap yMin] [$strap xMax] [$strap yMax]] x1 y1 x2 y2
set middle [expr {($x1 + $x2) / 2}]
odb::dbSBox_destroy $strap
odb::dbSBox_create $swire $layer $x1 $y1 [expr {$middle - $dbu / 2}] $y2 $type
odb::dbSBox_create $swire $layer [expr {$middle + $dbu / 2}] $y1 $x2 $y2 $type
puts "fault: VDD strap on M6 at y [expr {double($y1) / $dbu}] um cut at x [expr {double($middle) / $dbu}] um"

write_db $::env(FAULT_DB)
