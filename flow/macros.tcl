source flow/settings.tcl
source flow/load.tcl
open_stage 2_1_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$core_x1 - $core_x0}]

# BANK AND RECORD GEOMETRY
# Two bank columns share the width left of the keep-out, so the bank channels absorb any slack in the width.
# The record cluster takes the strip below the keep-out, its channel filling the same 30 um.
set db [ord::get_db]
set table_width [expr {double([[$db findMaster $table_master] getWidth]) / $dbu}]
set table_height [expr {double([[$db findMaster $table_master] getHeight]) / $dbu}]
set record_width [expr {double([[$db findMaster $record_master] getWidth]) / $dbu}]
set record_height [expr {double([[$db findMaster $record_master] getHeight]) / $dbu}]
set bank_width [expr {($core_width - $keepout_size) / 2}]
set bank_channel [expr {$bank_width - 2 * $table_width}]
set record_channel [expr {$keepout_size - 2 * $record_width}]
set column_height [expr {2 * $table_height + $macro_stack_gap}]
if {$bank_channel < $bank_channel_min} {
    error "bank channel of $bank_channel um is under $bank_channel_min um"
}
puts [format "macros: bank cluster %.3f x %.1f um with a %.3f um channel, record cluster %.2f x %.1f um with a %.2f um channel" \
    $bank_width $column_height $bank_channel $keepout_size [expr {2 * $record_height + $macro_stack_gap}] $record_channel]

# Banks 0 and 1 sit on the north edge, 2 and 3 on the south edge, in two columns from the west edge.
set bank_origin(0) [list $core_x0 [expr {$core_y1 - $column_height}]]
set bank_origin(1) [list [expr {$core_x0 + $bank_width}] [expr {$core_y1 - $column_height}]]
set bank_origin(2) [list $core_x0 $core_y0]
set bank_origin(3) [list [expr {$core_x0 + $bank_width}] $core_y0]

# TABLE AND RECORD MACROS
# Ways 0 and 1 form the west column of a bank, mirrored so that their pins face the channel. Ways 2 and 3
# form the east column. Records 0 and 1 and records 2 and 3 pair up the same way.
set placed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$master eq $table_master} {
        if {![regexp {u_bank_([0-3])\M.*u_way_([0-3])\M} $name -> bank way]} {
            error "table macro $name names no bank and way"
        }
        lassign $bank_origin($bank) x y
        if {$way >= 2} {
            set x [expr {$x + $table_width + $bank_channel}]
            set orientation R0
        } else {
            set orientation MY
        }
        set y [expr {$y + ($way % 2) * ($table_height + $macro_stack_gap)}]
    } elseif {$master eq $record_master} {
        if {![regexp {u_record_([0-3])\M} $name -> record]} {
            error "record macro $name names no record"
        }
        set x [expr {$core_x1 - $keepout_size}]
        if {$record >= 2} {
            set x [expr {$x + $record_width + $record_channel}]
            set orientation R0
        } else {
            set orientation MY
        }
        set y [expr {$core_y0 + ($record % 2) * ($record_height + $macro_stack_gap)}]
    } else {
        continue
    }
    place_macro -macro_name $name -location [list [format %.3f $x] [format %.3f $y]] -orientation $orientation
    $inst setPlacementStatus FIRM
    incr placed
}
if {$placed != 20} {
    error "placed $placed macros, expected 20"
}

# NORTHEAST KEEP-OUT
set keepout_x0 [expr {$core_x1 - $keepout_size}]
set keepout_y0 [expr {$core_y1 - $keepout_size}]
create_blockage -region [list $keepout_x0 $keepout_y0 $core_x1 $core_y1]

# The routing obstructions run on to the die corner, so the integrator reaches the monitors across the
# margin. pdngen cuts its rails and straps at them too.
set die [$block getDieArea]
set tech [ord::get_db_tech]
foreach layer $keepout_layers {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
        [expr {round($keepout_x0 * $dbu)}] [expr {round($keepout_y0 * $dbu)}] [$die xMax] [$die yMax]
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts [format "macros: %-28s %-4s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
            [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
            [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
}

write_db $::env(FLOW_BUILD)/2_2_macros.odb
