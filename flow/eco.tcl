source flow/settings.tcl
set flow_corners {slow SS fast FF}
source flow/load.tcl
set ::clock_tree_built 1
set input_stage 5_2_detail_route
if {[info exists ::env(ECO_INPUT)]} {
    set input_stage $::env(ECO_INPUT)
}
open_stage $input_stage
set block [ord::get_db_block]
set report_dir $::env(FLOW_BUILD)/reports
file mkdir $report_dir
set swap_list $::env(FLOW_BUILD)/5_3_eco_swaps.txt
file delete $swap_list

# A gap takes the threshold flavour of its neighbours, so the fillers come in both flavours.
set fillers [concat $filler_cells [string map {_75t_L _75t_R} $filler_cells]]

# TIMING ON THE ROUTED DATABASE
proc eco_slack {} {
    set_case_analysis 0 [get_ports scan_en]
    set setup [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}]
    set tns [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene slow] max] * 1e12}]
    unset_case_analysis [get_ports scan_en]
    set fast_hold [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e12}]
    set slow_hold [expr {[sta::worst_slack_scene [sta::find_scene slow] min] * 1e12}]
    return [list $setup $tns $fast_hold $slow_hold]
}

# Pins over their slew limit, as the timer reports them.
proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -digits 1
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
            lappend pins $name
        }
    }
    if {[llength $pins] != [sta::max_slew_violation_count]} {
        error "eco: read [llength $pins] slew violators of [sta::max_slew_violation_count]"
    }
    return $pins
}

# Register clock pins over sign-off's clock slew limit, each with the nearest buffer that its own clock net
# feeds. Sign-off judges the limit at TT, which this stage does not load; the slow and fast corners' clock
# slews are the larger (66.7 and 65.7 ps against 64.0 ps on one pin in run p14), so the worst of them is
# held to it.
set clock_slew_limit 60.0           ;# ps, sign-off's limit for clock pins at TT
proc clock_slew_moves {limit} {
    set moves {}
    foreach pin [get_pins -quiet -hierarchical */CLK] {
        set cell [get_cells -of_objects $pin]
        if {![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
            continue
        }
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= $limit} {
            continue
        }
        set inst [sta::sta_to_db_inst $cell]
        set net [[$inst findITerm CLK] getNet]
        lassign [$inst getLocation] x y
        set nearest ""
        foreach iterm [$net getITerms] {
            set buffer [$iterm getInst]
            if {![regexp {^BUF} [[$buffer getMaster] getName]] || ![$iterm isInputSignal]} {
                continue
            }
            lassign [$buffer getLocation] bx by
            set distance [expr {abs($bx - $x) + abs($by - $y)}]
            if {$nearest eq "" || $distance < $nearest_distance} {
                set nearest $buffer
                set nearest_distance $distance
            }
        }
        if {$nearest eq ""} {
            error "eco: [get_full_name $pin] has [format %.1f $slew] ps of clock slew and no buffer on its net"
        }
        lappend moves [list [$inst getName] [format %.1f $slew] [[$nearest findITerm Y] getNet]]
    }
    return $moves
}

# The routed stage's own SPEF is read, since an extraction here would drop the router's patches from the
# database that this stage writes.
set input_spef $::env(FLOW_BUILD)/$input_stage.spef
if {![file exists $input_spef] || [file mtime $input_spef] < [file mtime $::env(FLOW_BUILD)/$input_stage.odb]} {
    error "$input_stage.spef is missing or older than $input_stage.odb"
}
stage_timing $input_stage
lassign [eco_slack] setup tns fast_hold slow_hold
set before [format "WNS %.1f ps, TNS %.1f ps at SS; WHS %.1f ps at FF, %.1f ps at SS" $setup $tns $fast_hold $slow_hold]
set slew_pins [llength [slew_violators]]
set clock_moves [clock_slew_moves $clock_slew_limit]
puts "eco: before, $before; $slew_pins pins over the slew limit, [llength $clock_moves] clock pins over $clock_slew_limit ps"

# PASS-THROUGH
# A database that meets setup, hold and the slew limits is written back unchanged.
if {$setup >= 0.0 && $fast_hold >= 0.0 && $slow_hold >= 0.0 && !$slew_pins && ![llength $clock_moves]} {
    set summary [open $report_dir/5_3_eco_route.txt w]
    puts $summary "eco: nothing to repair ($before), database unchanged"
    close $summary
    write_db $::env(FLOW_BUILD)/5_3_eco.odb
    file copy -force $input_spef $::env(FLOW_BUILD)/5_3_eco.spef
    file mtime $::env(FLOW_BUILD)/5_3_eco.spef [clock seconds]
    puts "eco: nothing to repair, 0 instances touched"
    exit
}

# SNAPSHOT
# Footprint, location and the net of each pin, to find what the repair touched. The threshold flavours of a
# cell share one footprint and pin layout, so a Vt swap moves no wire and does not count as a touch.
proc footprint {master} {
    regsub {_75t_(SL|L|R)$} [$master getName] {_75t} name
    return $name
}

proc snapshot {block} {
    set state {}
    foreach inst [$block getInsts] {
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
        }
        dict set state [$inst getName] [list [footprint [$inst getMaster]] [$inst getLocation] $nets]
    }
    return $state
}

proc write_swap_list {block masters swap_list} {
    set channel [open $swap_list w]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
            puts $channel [list $name [[$inst getMaster] getName]]
        }
    }
    close $channel
}

# The list is applied by a session of its own, which this one waits for.
proc apply_swap_list {} {
    exec openroad -no_init -no_splash -exit -threads [ord::thread_count] flow/eco_swaps.tcl >@ stdout 2>@ stderr
}

proc count_swaps {block masters} {
    set swaps 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
            incr swaps
        }
    }
    return $swaps
}

# REPAIR
# Setup is repaired with the scan enable held at 0 and hold with it free, as in the earlier stages.
# The resizer estimates the nets that it changes from the global routes, and stops with RSZ-0074 unless
# those estimates were made once before, so they are made and the SPEF is read over them again.
remove_fillers
set original [snapshot $block]
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
estimate_parasitics -global_routing
annotate_parasitics

# THRESHOLD SWAPS
# Setup is repaired first by Vt swaps alone, which need no wire to change. A round that they close keeps
# every route and the input's extraction. The resizer needs the incremental global route open, and with it
# open a master swap drops the detailed wires of the cell's nets, so this session only decides the swaps:
# flow/eco_swaps.tcl applies the list to a fresh copy of the input, with no timer or router loaded.
# The resizer times the nets of the cells that it swaps on global-route estimates, which read faster than
# their extraction (+5.2 ps against -20.4 ps in run p7), so the extraction is read again after each pass
# and the passes go on while they gain.
set_case_analysis 0 [get_ports scan_en]
set swap_slack -1e9
for {set pass 0} {$pass < 8} {incr pass} {
    repair_timing -setup -setup_margin $eco_setup_margin -sequence vt_swap -skip_pin_swap -skip_gate_cloning \
        -skip_buffering -skip_buffer_removal -skip_size_down -skip_last_gasp -verbose
    estimate_parasitics -global_routing
    annotate_parasitics
    set pass_slack [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}]
    puts [format "eco: swap pass %d, [count_swaps $block $masters] swaps, extracted WNS %.1f ps at SS" $pass $pass_slack]
    if {$pass_slack >= 0.0 || $pass_slack <= $swap_slack} {
        break
    }
    set swap_slack $pass_slack
}
unset_case_analysis [get_ports scan_en]

# A hold miss is mended the same way where it can be: LVT cells on its data path, the launching flop
# included, go to their RVT twins when the worst setup path through them keeps this much slack. A path
# lists its pins from the endpoint back through the launch clock, which must not be slowed, so the walk
# stops at the first clock pin. Path objects do not survive a slack query, so the pins are collected as
# names first.
# A round that repairs hold aims this far past zero, so that the reroute of the nets of resized cells
# nearby does not take the margin back: run p9's routed database missed by 3.7 ps at FF, and its two swaps
# left +0.3 ps.
set hold_setup_room 40.0            ;# ps at SS
set hold_floor 2.0                  ;# ps
for {set round 0} {$round < 4} {incr round} {
    lassign [eco_slack] setup tns fast_hold slow_hold
    if {$fast_hold >= $hold_floor && $slow_hold >= $hold_floor} {
        break
    }
    set outputs {}
    foreach corner {fast slow} {
        foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 \
                              -endpoint_path_count 1 -slack_max $hold_floor] {
            foreach pin [[$path_end path] pins] {
                set name [get_full_name $pin]
                if {[regexp {/(CLK|clk|rclk|wclk)$} $name]} {
                    break
                }
                if {[get_property $pin direction] eq "output"} {
                    lappend outputs $name
                }
            }
        }
    }
    set_case_analysis 0 [get_ports scan_en]
    set chosen {}
    foreach name [lsort -unique $outputs] {
        set pin [get_pins $name]
        set cell [get_cells -of_objects $pin]
        if {![regsub {_75t_L$} [get_property $cell ref_name] {_75t_R} twin]} {
            continue
        }
        if {[get_property $pin slack_max] >= $hold_setup_room} {
            dict set chosen [get_full_name $cell] $twin
        }
    }
    unset_case_analysis [get_ports scan_en]
    if {![dict size $chosen]} {
        break
    }
    dict for {cell twin} $chosen {
        replace_cell $cell $twin
    }
    estimate_parasitics -global_routing
    annotate_parasitics
    lassign [eco_slack] setup tns fast_hold slow_hold
    puts [format "eco: hold round %d, %d cells to RVT, WNS %.1f ps at SS; WHS %.1f ps at FF, %.1f ps at SS" \
        $round [dict size $chosen] $setup $fast_hold $slow_hold]
}

# SLEW
# A pin over the slew limit gets its driver's LVT twin where the driver is RVT, which keeps the footprint and
# every wire. Run p9 routed two pins of one net at 350 ps against the 320 ps limit at SS.
for {set round 0} {$round < 3} {incr round} {
    set chosen {}
    foreach name [slew_violators] {
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            set cell [get_cells -of_objects $driver]
            if {[regsub {_75t_R$} [get_property $cell ref_name] {_75t_L} twin]} {
                dict set chosen [get_full_name $cell] $twin
            }
        }
    }
    if {![dict size $chosen]} {
        break
    }
    dict for {cell twin} $chosen {
        replace_cell $cell $twin
    }
    estimate_parasitics -global_routing
    annotate_parasitics
    puts [format "eco: slew round %d, %d drivers to LVT, %d pins over the slew limit" $round [dict size $chosen] \
        [sta::max_slew_violation_count]]
}

# A driver that is LVT already gets the next larger drive of its cell, one step a round. Its pins move, so
# the round then takes the routed path below. The resizer's repair_design cannot run here, on extracted
# parasitics (EST-0104).
proc slew_drivers {} {
    set drivers {}
    foreach name [slew_violators] {
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            dict set drivers [get_full_name [get_cells -of_objects $driver]] $name
        }
    }
    return $drivers
}

proc next_drive {master} {
    if {![regexp {^(.+)x([0-9p]+)f?(_ASAP7_75t_[LR])$} $master -> base drive suffix]} {
        return ""
    }
    set current [string map {p .} $drive]
    set best ""
    foreach lib_cell [get_lib_cells -quiet */${base}x*$suffix] {
        set candidate [get_name $lib_cell]
        if {![regexp "^${base}x(\[0-9\]+)f?$suffix\$" $candidate -> size]} {
            continue
        }
        if {$size > $current && ($best eq "" || $size < $best_size)} {
            set best $candidate
            set best_size $size
        }
    }
    return $best
}

set upsized 0
for {set round 0} {$round < 3 && [sta::max_slew_violation_count]} {incr round} {
    set changed 0
    dict for {cell name} [slew_drivers] {
        set master [get_property [get_cells $cell] ref_name]
        set larger [next_drive $master]
        if {$larger ne ""} {
            replace_cell $cell $larger
            incr changed
            puts "eco: $cell from $master to $larger for the slew at $name"
        }
    }
    if {!$changed} {
        break
    }
    incr upsized $changed
    estimate_parasitics -global_routing
    annotate_parasitics
}

# CLOCK PIN SLEW
# In run p14 the tree builder left one register on a trunk net beside the eight leaf buffers that the net
# feeds, at 64.0 ps at TT, and no threshold of the trunk's driver brought it within the limit (62.8 ps with
# SLVT), since the slew comes from the wire. Such a register joins the nearest of those buffers, like its
# neighbours, and both nets are routed again below. The move comes after the threshold swaps, since the
# resizer stops (EST-0104) once a net that carries the extraction is edited; the timing below includes it.
foreach move $clock_moves {
    lassign $move name slew leaf_net
    set iterm [[$block findInst $name] findITerm CLK]
    $iterm disconnect
    $iterm connect $leaf_net
    puts "eco: $name/CLK ($slew ps) moved to [$leaf_net getName]"
}

set swaps [count_swaps $block $masters]
estimate_parasitics -global_routing
annotate_parasitics
lassign [eco_slack] setup tns fast_hold slow_hold
set swapped [format "WNS %.1f ps, TNS %.1f ps at SS; WHS %.1f ps at FF, %.1f ps at SS" $setup $tns $fast_hold $slow_hold]
set slew_pins [sta::max_slew_violation_count]
puts "eco: after $swaps threshold swaps, $swapped; $slew_pins pins over the slew limit"
if {$setup >= 0.0 && $fast_hold >= 0.0 && $slow_hold >= 0.0 && !$slew_pins && !$upsized && ![llength $clock_moves]} {
    write_swap_list $block $masters $swap_list
    set summary [open $report_dir/5_3_eco_route.txt w]
    puts $summary "eco: before, $before"
    puts $summary "eco: after, $swapped"
    puts $summary "eco: $swaps threshold swaps, 0 instances touched, routes unchanged"
    close $summary
    puts "eco: after, $swapped; $swaps threshold swaps listed in [file tail $swap_list], 0 instances touched"
    apply_swap_list
    exit
}

# SIZING, BUFFERS AND HOLD
# A round that comes here for a slew miss alone has no timing to repair. The resizer wants the global-route
# estimates made afresh over the extraction, or it stops with EST-0104.
if {$setup < 0.0 || $fast_hold < 0.0 || $slow_hold < 0.0} {
    estimate_parasitics -placement
    estimate_parasitics -global_routing
    set_case_analysis 0 [get_ports scan_en]
    repair_timing -setup -setup_margin $eco_setup_margin -verbose
    unset_case_analysis [get_ports scan_en]
    repair_timing -hold -hold_margin $eco_hold_margin -verbose
}

# LEGALIZE
# Only new and resized cells should move, so every other placed cell is locked for the legalizer. Where new
# cells find no room between locked ones, the legalizer runs again with every cell free, and the count of
# moved cells says what that cost.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $original $name]} {
        continue
    }
    if {[lindex [dict get $original $name] 0] eq [footprint [$inst getMaster]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set legalized [expr {![catch {detailed_placement} message]}]
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
if {!$legalized} {
    puts "eco: legalizing with unchanged cells locked failed ($message), so every cell is free"
    detailed_placement
}
check_placement -verbose

# TOUCHED NETS
# A net is rerouted when one of its pins was added, removed, resized or moved. Its old wires are destroyed so
# that the detailed router lays it again from the new guides.
set touched_insts {}
set touched_nets {}
set repaired [snapshot $block]
dict for {name state} $repaired {
    if {[dict exists $original $name] && [dict get $original $name] eq $state} {
        continue
    }
    lappend touched_insts $name
    foreach net [lindex $state 2] {
        dict set touched_nets $net 1
    }
    if {[dict exists $original $name]} {
        foreach net [lindex [dict get $original $name] 2] {
            dict set touched_nets $net 1
        }
    }
}
dict for {name state} $original {
    if {![dict exists $repaired $name]} {
        lappend touched_insts $name
        foreach net [lindex $state 2] {
            dict set touched_nets $net 1
        }
    }
}

# A repair that changed no footprint, such as one whose only miss no sizing or buffer can reach, leaves the
# routes as they are, and its swaps go to the list as above.
if {![llength $touched_insts]} {
    write_swap_list $block $masters $swap_list
    set swaps [count_swaps $block $masters]
    set summary [open $report_dir/5_3_eco_route.txt w]
    puts $summary "eco: before, $before"
    puts $summary "eco: $swaps threshold swaps, the repair changed no footprint, routes unchanged"
    close $summary
    puts "eco: $swaps threshold swaps, 0 instances touched"
    apply_swap_list
    exit
}

set destroyed 0
foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$name eq "" || $net eq "NULL" || [$net isSpecial]} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "eco: [llength $touched_insts] instances touched, wires of $destroyed nets destroyed"

# ROUTE
# On the full design the incremental global route ended with congestion (GRT-0116) around the
# repaired cells; the detailed router clears such spots, and its DRC count below is the judge. Every net is
# laid again from its guides, since a route that held the distant nets' wires as fixed shapes stalled at
# about 430 spacing violations on M1 and M2 in its first three passes (run p15), as it did for the page
# revision.
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/5_3_eco_congestion.rpt
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
detailed_route \
    -output_drc $report_dir/5_3_eco_drc.rpt \
    -verbose 1
set violations [drt::detailed_route_num_drvs]
if {![design_is_routed]} {
    error "the ECO left unrouted nets"
}

# FILL
filler_placement $fillers
check_placement -verbose
global_connect

write_db $::env(FLOW_BUILD)/5_3_eco.odb

# TIMING AFTER THE ROUND
extract_spef $::env(FLOW_BUILD)/5_3_eco.spef
stage_timing 5_3_eco
lassign [eco_slack] setup tns fast_hold slow_hold
set after [format "WNS %.1f ps, TNS %.1f ps at SS; WHS %.1f ps at FF, %.1f ps at SS" $setup $tns $fast_hold $slow_hold]
set summary [open $report_dir/5_3_eco_route.txt w]
puts $summary "eco: before, $before"
puts $summary "eco: after, $after"
puts $summary "eco: $swaps threshold swaps, [llength $touched_insts] instances touched, $destroyed nets rerouted, $violations violations"
close $summary
puts "eco: after, $after; [llength $touched_insts] instances touched, $violations violations"
report_design_area
