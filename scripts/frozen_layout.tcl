# Usage: CHECK_DB=REVISION.odb BASE_DB=BASE.odb openroad -no_init -no_splash -exit scripts/frozen_layout.tcl,
# from the project root.
proc verdict {passed detail} {
    puts "frozen-layout: [expr {$passed ? {PASS} : {FAIL}}] $detail"
    exit [expr {$passed ? 0 : 1}]
}

# DATABASES
# The revision is the session's database and the base a second one beside it.
foreach variable {CHECK_DB BASE_DB} {
    if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
        verdict 0 "no database: $variable is '[expr {[info exists ::env($variable)] ? $::env($variable) : {}}]'"
    }
}
if {[catch {read_db $::env(CHECK_DB)} message]} {
    verdict 0 "$::env(CHECK_DB) cannot be read: $message"
}
set base_db [odb::dbDatabase_create]
if {[catch {odb::read_db $base_db $::env(BASE_DB)} message]} {
    verdict 0 "$::env(BASE_DB) cannot be read: $message"
}
set revision [ord::get_db_block]
set base [[$base_db getChip] getBlock]
set dbu [$base getDbUnitsPerMicron]

proc footprint {master} {
    regsub {_75t_(SL|L|R)$} [$master getName] {_75t} name
    return $name
}

proc point {inst} {
    global dbu
    lassign [$inst getLocation] x y
    return [format "(%.3f, %.3f) %s" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient]]
}

proc examples {items} {
    set shown [join [lrange $items 0 2] {; }]
    if {[llength $items] > 3} {
        append shown "; and [expr {[llength $items] - 3}] more"
    }
    return $shown
}

set faults {}

# REGISTERS
# A register keeps its footprint, place and orientation, and a Vt swap is allowed. The sequential flag of a
# master that joined by LEF alone can be unset, so registers are named from either database.
set registers {}
foreach inst [$base getInsts] {
    if {[[$inst getMaster] isSequential]} {
        dict set registers [$inst getName] [list [footprint [$inst getMaster]] [point $inst]]
    }
}
if {![dict size $registers]} {
    verdict 0 "$::env(BASE_DB) holds no sequential instance, so its registers cannot be compared"
}
set register_faults {}
dict for {name state} $registers {
    set inst [$revision findInst $name]
    if {$inst eq "NULL"} {
        lappend register_faults "$name removed"
        continue
    }
    lassign $state master place
    if {[footprint [$inst getMaster]] ne $master} {
        lappend register_faults "$name changed from $master to [footprint [$inst getMaster]]"
    }
    if {[point $inst] ne $place} {
        lappend register_faults "$name moved from $place to [point $inst]"
    }
}
foreach inst [$revision getInsts] {
    if {[[$inst getMaster] isSequential] && ![dict exists $registers [$inst getName]]} {
        lappend register_faults "[$inst getName] ([[$inst getMaster] getName]) added"
    }
}
if {[llength $register_faults]} {
    lappend faults "registers: [llength $register_faults] differ from the base, [examples $register_faults]"
}

# MACROS
set macros {}
foreach inst [$base getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [$inst getName] [list [[$inst getMaster] getName] [point $inst]]
    }
}
if {![dict size $macros]} {
    verdict 0 "$::env(BASE_DB) holds no macro"
}
set macro_faults {}
dict for {name state} $macros {
    set inst [$revision findInst $name]
    if {$inst eq "NULL"} {
        lappend macro_faults "$name removed"
    } elseif {[list [[$inst getMaster] getName] [point $inst]] ne $state} {
        lappend macro_faults "$name [lindex $state 0] at [lindex $state 1] is [[$inst getMaster] getName] at [point $inst]"
    }
}
foreach inst [$revision getInsts] {
    if {[[$inst getMaster] isBlock] && ![dict exists $macros [$inst getName]]} {
        lappend macro_faults "[$inst getName] added"
    }
}
if {[llength $macro_faults]} {
    lappend faults "macros: [llength $macro_faults] differ from the base, [examples $macro_faults]"
}

# POWER GRID
# Every special shape of each supply net, wires and vias, counted by layer or via, shape type and box.
proc grid_shapes {block} {
    global dbu
    set shapes {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    set layer "via [$via getName]"
                } else {
                    set layer [[$box getTechLayer] getName]
                }
                set key [format "%s %s %s (%.3f, %.3f) to (%.3f, %.3f)" [$net getName] $layer [$box getWireShapeType] \
                    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
                dict incr shapes $key
            }
        }
    }
    return $shapes
}

set base_shapes [grid_shapes $base]
set revision_shapes [grid_shapes $revision]
if {![dict size $base_shapes]} {
    verdict 0 "$::env(BASE_DB) holds no special wire on a supply net"
}
set missing {}
set extra {}
dict for {key count} $base_shapes {
    set other [expr {[dict exists $revision_shapes $key] ? [dict get $revision_shapes $key] : 0}]
    for {set i $other} {$i < $count} {incr i} {
        lappend missing $key
    }
}
dict for {key count} $revision_shapes {
    set other [expr {[dict exists $base_shapes $key] ? [dict get $base_shapes $key] : 0}]
    for {set i $other} {$i < $count} {incr i} {
        lappend extra $key
    }
}
if {[llength $missing]} {
    lappend faults "grid: [llength $missing] special shapes of the base missing, [examples $missing]"
}
if {[llength $extra]} {
    lappend faults "grid: [llength $extra] special shapes not in the base, [examples $extra]"
}

# VERDICT
set shape_count 0
dict for {key count} $base_shapes {
    incr shape_count $count
}
set compared "[dict size $registers] registers, [dict size $macros] macros and $shape_count special shapes of the supply nets;\
    [file tail $::env(CHECK_DB)] against [file tail $::env(BASE_DB)]"
foreach fault $faults {
    puts "frozen-layout: FAIL $fault"
}
if {[llength $faults]} {
    verdict 0 "[llength $faults] kinds of difference in $compared"
}
verdict 1 "as in the base: $compared"
