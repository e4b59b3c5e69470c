set stage $::env(FLOW_PICTURE_STAGE)
read_db $::env(FLOW_BUILD)/$stage.odb

# SHAPES FOR THE PICTURE
# One line for each shape: kind, then its box in database units. Macros carry their instance name.
set block [ord::get_db_block]
set shapes [open $::env(FLOW_BUILD)/picture_$stage.txt w]
puts $shapes "dbu [$block getDbUnitsPerMicron]"
set die [$block getDieArea]
puts $shapes "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# INSTANCES
# Fillers and tap cells are left out, since they fill every row and would hide the placement.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        puts $shapes "macro [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]"
    } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
        puts $shapes "cell [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}

# KEEP-OUT
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    puts $shapes "keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# SIGNAL PINS
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        puts $shapes "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$bterm getName]"
    }
}

# CLOCK WIRES
# Routed segments of every clock net, vias left out. A net that reaches a register or macro is a leaf, the
# rest form the trunk. A database before routing has no clock wire.
set path [odb::dbWirePath]
set segment [odb::dbWirePathShape]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
        continue
    }
    set kind trunk
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![regexp {^(BUF|INV|ICG)} [[[$iterm getInst] getMaster] getName]]} {
            set kind leaf
        }
    }
    set paths [odb::dbWirePathItr]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $segment]} {
            set box [$segment cget -shape]
            if {![$box isVia]} {
                puts $shapes "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            }
        }
    }
}
close $shapes
