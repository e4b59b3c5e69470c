read_db $::env(FLOW_BUILD)/3_4_placed.odb

# SHAPES FOR THE PICTURE
# One line for each shape: kind, then its box in database units.
set block [ord::get_db_block]
set shapes [open $::env(FLOW_BUILD)/picture_shapes.txt w]
puts $shapes "dbu [$block getDbUnitsPerMicron]"
set die [$block getDieArea]
puts $shapes "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    switch -glob $master {
        fake*   { set kind macro }
        TAPCELL* { set kind tap }
        SDFH* - DFF* { set kind flop }
        ICG*    { set kind clock_gate }
        BUF* - INV* - HB* { set kind buffer }
        default { set kind logic }
    }
    set box [$inst getBBox]
    puts $shapes "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    puts $shapes "blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        puts $shapes "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}
close $shapes
