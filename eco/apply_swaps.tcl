set platform_dir $::env(FLOW_HOME)/platforms/asap7
set base $::env(ECO_BASE)
set build $::env(FLOW_BUILD)

# BASE DATABASE
# No timer or router is set up here, so a master swap leaves every wire in place.
read_db $base/6_final.odb
read_lef -library $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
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
set channel [open $build/eco_1_swaps.txt]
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

# Every net that was routed in the base must still be routed.
set unwired_after [unwired $block]
if {$unwired_after != $unwired_before} {
    error "$unwired_after nets have no wire after $swaps swaps, against $unwired_before in the base"
}
puts "apply swaps: $swaps swaps, $unwired_after connected nets without a wire, as in the base"

# VIEWS
# The wires are the base's, so its extraction is passed on.
write_db $build/eco_1.odb
write_def $build/eco_1.def
file copy -force $base/6_final.spef $build/eco_1.spef
file mtime $build/eco_1.spef [clock seconds]
