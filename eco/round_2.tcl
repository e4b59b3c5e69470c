source eco/common.tcl
open_round $build/eco_1.odb $build/eco_1.spef
set block [ord::get_db_block]
set before [round_slack]
puts "eco 1g0: round 2, before, [slack_text $before]"
set original [snapshot $block]
set touched_limit [expr {int(floor($touched_limit_pct / 100.0 * [dict size $original]))}]
puts "eco 1g0: [dict size $original] instances, at most $touched_limit added or moved"

# PASS-THROUGH
# Where the swaps of round 1 closed timing, the revision is round 1's database with every wire unchanged.
if {[met $before]} {
    write_views $build/6_final $build/eco_1.spef
    write_log 2 $before 0 [slvt_share $block] 0 0 0 0
    exit
}

# SIZING AND BUFFERS
# The incremental route is opened once the extraction is read and the fill removed, as in the base's own
# ECO round. Opened before the extraction, it left repair_timing to stop with EST-0104 (inconsistent
# parasitics state) as soon as it sized or buffered. In this session the nets on swapped and resized cells
# lose their wires as well, and the detailed router lays them again from their new guides.
remove_fillers
open_incremental_route

# Registers, clock gates, macros and the clock tree keep their masters and places.
proc is_frozen {inst} {
    if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} [[$inst getMaster] getName]]} {
        return 1
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

foreach inst [$block getInsts] {
    if {[is_logic $inst] && ([[$inst getMaster] isBlock] || [is_frozen $inst])} {
        set_dont_touch [sta::find_instance [$inst getName]]
    }
}

# The resizer times the nets that it changes on global-route estimates, which read about 20 ps faster than
# the extraction on the worst paths of run p7e, so it aims past zero by the same margin as round 1's swaps.
set repair_setup_margin 25.0        ;# ps, on the resizer's estimates
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $repair_setup_margin
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $eco_hold_margin

# LEGALIZE
# Every cell whose footprint is unchanged is locked, so that only new and resized cells move. Registers and
# the clock tree never move, so a legalization that needs them fails the round.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![is_logic $inst] || ![dict exists $original $name] || [$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    if {[footprint [lindex [dict get $original $name] 0]] eq [footprint [[$inst getMaster] getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# TOUCHED INSTANCES AND NETS
set repaired [snapshot $block]
set added 0
set moved 0
set resized 0
set touched_nets {}
set touched_insts {}
dict for {name state} $repaired {
    if {[dict exists $original $name]} {
        lassign [dict get $original $name] master location nets
        if {$location ne [lindex $state 1]} {
            incr moved
            if {[is_frozen [$block findInst $name]]} {
                error "$name ($master) moved, and registers and the clock tree are frozen"
            }
        }
        if {[footprint $master] ne [footprint [lindex $state 0]]} {
            incr resized
        } elseif {$location eq [lindex $state 1] && $nets eq [lindex $state 2]} {
            continue
        }
        foreach net $nets {
            dict set touched_nets $net 1
        }
    } else {
        incr added
    }
    lappend touched_insts $name
    foreach net [lindex $state 2] {
        dict set touched_nets $net 1
    }
}
dict for {name state} $original {
    if {![dict exists $repaired $name]} {
        foreach net [lindex $state 2] {
            dict set touched_nets $net 1
        }
    }
}
if {$added + $moved > $touched_limit} {
    error "the round adds $added and moves $moved instances, over $touched_limit ($touched_limit_pct% of the base)"
}

# REROUTE
# The old wires of every net with a changed pin are destroyed, so that the detailed router lays them again.
set rerouted 0
foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$name eq "" || $net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    odb::dbWire_destroy [$net getWire]
    incr rerouted
}
puts "eco 1g0: $added instances added, $moved moved, $resized resized, wires of $rerouted nets destroyed"
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/eco_round_2_congestion.rpt
# Every net is laid again from its guides, as in the base's ECO stage: with the distant nets' wires held as
# fixed shapes, the page revision's round 2 (four hold buffers, eight nets) stalled at 361 spacing
# violations on M1 and M2 in its first three passes (run pg4), as the base's ECO stage had at about 430.
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
detailed_route -output_drc $report_dir/eco_round_2_drc.rpt -verbose 1
if {![design_is_routed]} {
    error "the round left unrouted nets"
}

# FILL
# A gap takes the flavour of its neighbours, so fillers of all three flavours are offered.
set fillers {}
foreach flavour {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
check_placement -verbose
global_connect

# TIMING AFTER THE ROUND
write_views $build/6_final ""
set parasitics_file $build/6_final.spef
annotate_parasitics
read_sdc constraints/bigfork_ipf_func.sdc
annotate_parasitics
write_log 2 [round_slack] [count_swaps $original $block] [slvt_share $block] $added $moved $resized $rerouted
