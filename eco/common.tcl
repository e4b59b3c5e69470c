source flow/settings.tcl
set flow_corners {slow SS fast FF}
source flow/load.tcl
set ::clock_tree_built 1
set base $::env(ECO_BASE)
set build $::env(FLOW_BUILD)
set report_dir $build/reports
file mkdir $report_dir

# ROUND LIMITS
set slvt_ceiling_pct 22.0           ;# of logic cells, under the specification's 25%
set touched_limit_pct 4.0           ;# instances added or moved, of the base's instances
set hold_swap_setup_margin 20.0     ;# ps of setup slack a cell keeps after a hold swap

# DATABASE AND SLVT
# The base reads LVT and RVT alone. The SLVT LEF joins the database after it is read, and the SLVT Liberty
# views after that: a Liberty cell without a LEF master at read_db is made dont_use, and one read before its
# LEF is never offered as a swap. A database that already holds the SLVT LEF keeps it.
proc open_round {database spef} {
    global platform_dir flow_corners parasitics_source parasitics_file
    read_db $database
    if {[[ord::get_db] findLib asap7sc7p5t_28_SL_1x_220121a] eq "NULL"} {
        read_lef -library $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    }
    foreach {corner process} $flow_corners {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            read_liberty -corner $corner [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_SLVT_${process}_nldm_2*.lib*]] 0]
        }
    }
    setup_design
    set parasitics_source extracted
    set parasitics_file $spef
    annotate_parasitics
    read_sdc constraints/bigfork_ipf_func.sdc
    annotate_parasitics
}

# The resizer needs global routes to estimate the nets that it touches (RSZ-0074 without them), and a cell
# swap outside an incremental global route crashes in the router's callback. The routed extraction is read
# again over the estimates.
proc open_incremental_route {} {
    global_route -start_incremental
    estimate_parasitics -global_routing
    annotate_parasitics
}

# SLACK
proc round_slack {} {
    set_case_analysis 0 [get_ports scan_en]
    set setup [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}]
    set tns [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene slow] max] * 1e12}]
    unset_case_analysis [get_ports scan_en]
    set fast_hold [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e12}]
    set slow_hold [expr {[sta::worst_slack_scene [sta::find_scene slow] min] * 1e12}]
    return [list $setup $tns $fast_hold $slow_hold]
}

proc slack_text {figures} {
    return [format "WNS %.1f ps, TNS %.1f ps at SS; WHS %.1f ps at FF, %.1f ps at SS" {*}$figures]
}

proc met {figures} {
    lassign $figures setup tns fast_hold slow_hold
    return [expr {$setup >= 0.0 && $fast_hold >= 0.0 && $slow_hold >= 0.0}]
}

# CELLS
# Fill, decap and tap cells carry no logic and are left out of every count.
proc is_logic {inst} {
    return [expr {![regexp {^(FILLER|TAPCELL|DECAP)} [[$inst getMaster] getName]]}]
}

proc footprint {name} {
    regsub {_75t_(SL|L|R)$} $name {_75t} name
    return $name
}

# Master, location and the nets of each logic cell
proc snapshot {block} {
    set state {}
    foreach inst [$block getInsts] {
        if {![is_logic $inst]} {
            continue
        }
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
        }
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
    }
    return $state
}

proc slvt_share {block} {
    set cells 0
    set slvt 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour] || ![is_logic $inst]} {
            continue
        }
        incr cells
        if {$flavour eq "SL"} {
            incr slvt
        }
    }
    return [expr {100.0 * $slvt / $cells}]
}

proc count_swaps {original block} {
    set swaps 0
    dict for {name state} $original {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [lindex $state 0] ne [[$inst getMaster] getName] && \
                [footprint [lindex $state 0]] eq [footprint [[$inst getMaster] getName]]} {
            incr swaps
        }
    }
    return $swaps
}

# VIEWS AND LOG
# The database and DEF are written before any extraction, which drops the router's patches. A round that
# moves no wire passes the extraction that it read on.
proc write_views {stem spef} {
    write_db $stem.odb
    write_def $stem.def
    set physical_only {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
                lappend physical_only [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical_only $stem.v
    if {$spef eq ""} {
        extract_spef $stem.spef
    } else {
        file copy -force $spef $stem.spef
        file mtime $stem.spef [clock seconds]
    }
}

proc write_log {round figures swaps slvt added moved resized rerouted} {
    global report_dir
    set line [format "round %d: %s; %d Vt swaps, SLVT %.2f%%; %d instances added, %d moved, %d resized; %d nets rerouted" \
        $round [slack_text $figures] $swaps $slvt $added $moved $resized $rerouted]
    set channel [open $report_dir/eco_round_$round.txt w]
    puts $channel $line
    close $channel
    puts "eco 1g0: $line"
}
