source eco/common.tcl
source eco/1g067/paths.tcl
open_round $base/6_final.odb $base/6_final.spef
set block [ord::get_db_block]
set period [get_property [get_clocks core_clk] period]
set before [round_slack]
puts "eco 1g067: round 1, core_clk $period ps, before, [slack_text $before]"
set original [snapshot $block]

# ROUND AIMS
# No router or resizer is started, so every swap is timed on the base's extraction of the same wires, which
# a swap keeps. Sign-off extracts the wires again and read 1.3 and 1.5 ps more setup slack than the flow's
# extraction on the base and the 1.0 GHz revision, so the aim leaves several times that spread.
set setup_aim 10.0                  ;# ps of setup slack at SS on the extraction
set hold_floor 2.0                  ;# ps of hold slack at FF and SS, as in the base's ECO
set recovery_slack 30.0             ;# ps past the aim, above which a swapped cell is tried one flavour slower
set pass_min_gain 0.5               ;# ps of WNS, or 1% of TNS, that a pass must gain for the next to run

# NAMES AND FLAVOURS
# The database's names key the base's masters; the timer takes the same names.
proc db_name {inst} {
    return [[sta::sta_to_db_inst $inst] getName]
}

proc base_rank {name} {
    global original
    return [flavour_rank [lindex [dict get $original $name] 0]]
}

proc set_rank {name rank} {
    set inst [sta::find_instance $name]
    set twin [flavour_twin [get_property $inst ref_name] $rank]
    if {$twin eq ""} {
        return 0
    }
    replace_cell $inst $twin
    return 1
}

# Every pin counts, since a register's flavour sets its setup time at D as well as its clock-to-output.
proc cell_slack {name side} {
    set worst 1e30
    foreach pin [get_pins -of_objects [sta::find_instance $name]] {
        set worst [expr {min($worst, [get_property $pin slack_$side])}]
    }
    return $worst
}

# Every swappable cell on the worst path to each endpoint under the aim
proc failing_cells {aim} {
    set cells {}
    foreach path_end [find_timing_paths -path_delay max -scenes slow -slack_max $aim -group_path_count 1000000 \
            -endpoint_path_count 1] {
        foreach name [path_cells $path_end] {
            dict set cells [db_name [sta::find_instance $name]] 1
        }
    }
    return [dict keys $cells]
}

proc setup_figures {} {
    return [list [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}] \
        [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene slow] max] * 1e12}]]
}

# SETUP PASSES
# Each pass takes every cell on the worst path to each endpoint under the aim one flavour faster, at once,
# and the timer then finds the next worst paths. The first pass goes to LVT alone, which the SLVT cap does not
# count, and later ones may go on to SLVT. Cells that the hold repair below has set back are left alone.
proc setup_passes {label} {
    global setup_aim pass_min_gain held block slvt_ceiling_pct original
    set_case_analysis 0 [get_ports scan_en]
    set figures [setup_figures]
    for {set pass 1} {$pass <= 12 && [lindex $figures 0] < $setup_aim} {incr pass} {
        set top_rank [expr {$pass == 1 && $label eq "1" ? 1 : 2}]
        set swaps 0
        foreach name [failing_cells $setup_aim] {
            set rank [flavour_rank [get_property [sta::find_instance $name] ref_name]]
            if {![dict exists $held $name] && $rank >= 0 && $rank < $top_rank} {
                incr swaps [set_rank $name [expr {$rank + 1}]]
            }
        }
        lassign $figures last_wns last_tns
        set figures [setup_figures]
        lassign $figures wns tns
        set slvt [slvt_share $block]
        puts [format "eco 1g067: setup %s.%d, %d swaps, WNS %.1f ps, TNS %.1f ps at SS, SLVT %.2f%%, %d cells swapped" \
            $label $pass $swaps $wns $tns $slvt [count_swaps $original $block]]
        if {$slvt > $slvt_ceiling_pct} {
            error "SLVT is [format %.2f $slvt]% of cells, over the round's ceiling of $slvt_ceiling_pct%"
        }
        if {!$swaps || $pass > 1 && $wns - $last_wns < $pass_min_gain && $tns - $last_tns < -0.01 * $last_tns} {
            break
        }
    }
    unset_case_analysis [get_ports scan_en]
    return $figures
}

# RECOVERY
# A swapped cell with setup slack well past the aim goes one flavour slower, never slower than in the base.
# Cells that then fall under the aim go back, in sweeps until none does, and if the worst slack still ends
# under the aim where it was above, every swap back is undone.
proc recover {} {
    global setup_aim recovery_slack original
    set_case_analysis 0 [get_ports scan_en]
    set start [setup_figures]
    set slower {}
    dict for {name state} $original {
        set rank [flavour_rank [get_property [sta::find_instance $name] ref_name]]
        if {$rank > [base_rank $name] && [cell_slack $name max] > $setup_aim + $recovery_slack} {
            dict set slower $name $rank
        }
    }
    dict for {name rank} $slower {
        set_rank $name [expr {$rank - 1}]
    }
    set restored {}
    for {set sweep 1} {$sweep <= 4} {incr sweep} {
        set count [dict size $restored]
        dict for {name rank} $slower {
            if {![dict exists $restored $name] && [cell_slack $name max] < $setup_aim} {
                set_rank $name $rank
                dict set restored $name 1
            }
        }
        if {[dict size $restored] == $count} {
            break
        }
    }
    set restored [dict size $restored]
    set figures [setup_figures]
    if {[lindex $figures 0] < min($setup_aim, [lindex $start 0]) - 0.1} {
        dict for {name rank} $slower {
            set_rank $name $rank
        }
        set figures [setup_figures]
        puts [format "eco 1g067: recovery of %d cells undone, since it left WNS %.1f ps" [dict size $slower] \
            [lindex $figures 0]]
    } else {
        puts [format "eco 1g067: %d cells one flavour slower, %d of them back, WNS %.1f ps, TNS %.1f ps at SS" \
            [dict size $slower] $restored {*}$figures]
    }
    unset_case_analysis [get_ports scan_en]
}

# HOLD
# With the scan enable free, as in the shift mode, a swap can break the hold of a path that the functional
# timing does not see, such as a register's scan output into the next register of its chain. Every swapped
# cell of a failing hold path, the launching register first, goes back to its base flavour and is held there.
proc repair_hold {} {
    global hold_floor held original
    set restored 0
    foreach path_end [find_timing_paths -path_delay min -slack_max $hold_floor -group_path_count 1000000 \
            -endpoint_path_count 1] {
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            set inst [get_cells -quiet -of_objects $pin]
            if {[get_property $pin direction] ne "output" || ![llength $inst]} {
                continue
            }
            set name [db_name $inst]
            if {[dict exists $original $name] && [flavour_rank [get_property $inst ref_name]] > [base_rank $name]} {
                set_rank $name [base_rank $name]
                dict set held $name 1
                incr restored
            }
        }
    }
    return $restored
}

# ROUND
# Setup passes, recovery and hold repair run until hold is met with setup at the aim, or no pass gains.
set held {}
for {set turn 1} {$turn <= 3} {incr turn} {
    setup_passes $turn
    recover
    set restored [repair_hold]
    set figures [round_slack]
    puts "eco 1g067: turn $turn, $restored cells set back for hold, [slack_text $figures],\
        SLVT [format %.2f [slvt_share $block]]%, [count_swaps $original $block] cells swapped"
    if {!$restored} {
        break
    }
}

# SWAP LIST
# eco/apply_swaps.tcl makes the swaps on a fresh copy of the base database, in a session with no timer.
set channel [open $build/eco_1_swaps.txt w]
dict for {name state} $original {
    set master [[[$block findInst $name] getMaster] getName]
    if {$master ne [lindex $state 0]} {
        puts $channel [list $name $master]
    }
}
close $channel
set line [format "round 1: %s; %d Vt swaps, SLVT %.2f%%; 0 instances added, 0 moved, 0 resized; 0 nets rerouted" \
    [slack_text $figures] [count_swaps $original $block] [slvt_share $block]]
set channel [open $report_dir/eco_round_1.txt w]
puts $channel $line
close $channel
puts "eco 1g067: $line"
