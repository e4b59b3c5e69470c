source flow/settings.tcl
set input_stage 5_2_detail_route
if {[info exists ::env(ECO_INPUT)]} {
    set input_stage $::env(ECO_INPUT)
}

# INPUT DATABASE
# No timer or router is loaded, so a master swap leaves every wire in place.
read_db $::env(FLOW_BUILD)/$input_stage.odb
set db [ord::get_db]
set block [ord::get_db_block]

proc unwired {block} {
    set count 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        if {[$net getWire] eq "NULL"} {
            incr count
        }
    }
    return $count
}
set unwired_before [unwired $block]

# SWAPS
set channel [open $::env(FLOW_BUILD)/5_3_eco_swaps.txt]
set swaps 0
foreach line [split [read $channel] \n] {
    if {$line eq ""} {
        continue
    }
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [$db findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL" || ![$inst swapMaster $master]} {
        error "swap of $name to $master_name failed"
    }
    incr swaps
}
close $channel

set unwired_after [unwired $block]
if {$unwired_after != $unwired_before} {
    error "$unwired_after connected nets have no wire after $swaps swaps, against $unwired_before before"
}
puts "eco swaps: $swaps applied, $unwired_after connected nets without a wire, as in $input_stage"

# The wires are the input's, so its extraction is passed on.
write_db $::env(FLOW_BUILD)/5_3_eco.odb
file copy -force $::env(FLOW_BUILD)/$input_stage.spef $::env(FLOW_BUILD)/5_3_eco.spef
file mtime $::env(FLOW_BUILD)/5_3_eco.spef [clock seconds]
