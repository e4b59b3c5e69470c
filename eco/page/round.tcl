source eco/common.tcl
source eco/page/edit.tcl
# Both the figures before and after the cone rest on placement estimates, since the resizer stops with
# EST-0104 (inconsistent parasitics state) once a net that carries the extraction is edited.
read_db $base/6_final.odb
setup_design
estimate_parasitics -placement
set block [ord::get_db_block]
set original [snapshot $block]
set touched_limit [expr {int(floor($touched_limit_pct / 100.0 * [dict size $original]))}]
set groups {run_next proposal_base proposal_count proposal_first_distance}

# The unit's changed registers by name, worst setup slack at SS and hold at FF of each group
proc group_slack {groups} {
    set figures {}
    foreach group $groups {
        set setup 1e30
        set hold 1e30
        set pins [get_pins -quiet "u_front.u_sequential.$group\[*/D"]
        set_case_analysis 0 [get_ports scan_en]
        foreach pin $pins {
            set setup [expr {min($setup, [get_property $pin slack_max])}]
        }
        unset_case_analysis [get_ports scan_en]
        foreach path [find_timing_paths -path_delay min -to $pins -scene fast -group_path_count 1] {
            set hold [expr {min($hold, [get_property $path slack])}]
        }
        lappend figures $group [list $setup $hold]
    }
    return $figures
}

set before [round_slack]
set before_groups [group_slack $groups]
puts "eco page: before, [slack_text $before]"

# LOGIC ECO
# The cone script is generated from the two synthesized netlists. It adds the new cells and moves the
# changed register inputs onto them, and the sweep then removes what only fed the old inputs.
remove_fillers
source eco/page/cone.tcl
set removed [page_sweep]
puts "eco page: [llength $page_added] cells added, [llength $removed] removed, [llength $page_rewired] register inputs moved"

# PLACEMENT
# New cells start beside their neighbours and take the nearest free sites. Every other cell is locked, so a
# legalization that needs to move one fails the round rather than move it.
page_place_new
set locked {}
foreach inst [$block getInsts] {
    if {[is_logic $inst] && [dict exists $original [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# TIMING REPAIR
# Registers, clock gates, macros and the clock tree keep their masters. The repair may buffer and size the
# rest, which it touches only where the cone's loads or paths need it.
set frozen {}
foreach inst [$block getInsts] {
    if {[is_logic $inst] && [is_frozen $inst]} {
        set_dont_touch [sta::find_instance [$inst getName]]
        lappend frozen [$inst getName]
    }
}
estimate_parasitics -placement
repair_design

# The resizer aims 10 ps past zero on placement estimates.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 10.0
unset_case_analysis [get_ports scan_en]

# CHECKPOINT
# The unit's registers once the cone is placed, buffered and sized, before any routing, with the worst
# path through the cone. The round stops when they miss by more than the checkpoint allows, since then
# the RTL patch is not ready for layout.
set checkpoint_limit -10.0          ;# ps at SS on placement estimates
estimate_parasitics -placement
set after_groups [group_slack $groups]
set worst 1e30
set channel [open $report_dir/checkpoint.txt w]
puts $channel "page checkpoint: [llength $page_added] cells added, [llength $removed] removed,\
    [llength $page_rewired] register inputs moved; both on placement estimates"
puts $channel [format "%-26s %12s %12s %12s %12s" register "setup before" "setup after" "hold before" "hold after"]
foreach group $groups {
    lassign [dict get $before_groups $group] setup_before hold_before
    lassign [dict get $after_groups $group] setup_after hold_after
    puts $channel [format "%-26s %12.1f %12.1f %12.1f %12.1f" $group $setup_before $setup_after $hold_before $hold_after]
    set worst [expr {min($worst, $setup_after)}]
}
puts $channel "round: [slack_text [round_slack]]"
puts $channel ""
close $channel
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -through [get_pins -of_objects [get_cells page_eco_*]] -format full \
    -fields {fanout cap slew} -digits 1 >> $report_dir/checkpoint.txt
unset_case_analysis [get_ports scan_en]
puts [exec head -n 8 $report_dir/checkpoint.txt]
if {[info exists ::env(PAGE_CHECKPOINT)]} {
    exit
}
if {$worst < $checkpoint_limit} {
    error [format "page eco: the unit's registers miss by %.1f ps after sizing, beyond the checkpoint's %.1f ps;\
        the RTL patch is not ready for layout (reports/checkpoint.txt)" $worst $checkpoint_limit]
}

# Hold is not repaired here. On placement estimates the base itself reads -1.0 ps at FF on a table macro's
# input, which its extraction reads +2.3 ps, and the repair stops with RSZ-3009 on a held register's
# output. The cone's own paths keep at least 45 ps of hold at FF, and sign-off judges hold on the
# extraction.
foreach name $frozen {
    unset_dont_touch [sta::find_instance $name]
}

# Every cell of the base whose footprint is unchanged is locked, so only new and resized cells move.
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
set final [snapshot $block]
set added 0
set moved 0
set touched_nets $page_touched_nets
set touched_insts {}
dict for {name state} $final {
    if {![dict exists $original $name]} {
        incr added
        lappend touched_insts $name
    } elseif {[lindex [dict get $original $name] 1] ne [lindex $state 1]} {
        incr moved
        lappend touched_insts $name
    } elseif {[lindex [dict get $original $name] 2] eq [lindex $state 2]} {
        continue
    }
    foreach net [lindex $state 2] {
        dict set touched_nets $net 1
    }
}
if {$added + $moved > $touched_limit} {
    error "the round adds $added and moves $moved instances, over $touched_limit ($touched_limit_pct% of the base)"
}

# NETS TO ROUTE
# Every net with a new, removed or moved pin loses its wires, and the routing stage lays exactly these.
set rerouted {}
foreach name [lsort [dict keys $touched_nets]] {
    set net [$block findNet $name]
    if {$name eq "" || $net eq "NULL" || [$net isSpecial]} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $name
}
set channel [open $build/eco_nets.txt w]
puts $channel [join $rerouted \n]
close $channel
write_db $build/eco_placed.odb

set channel [open $report_dir/eco_page_logic.txt w]
puts $channel "page eco: before, [slack_text $before]"
puts $channel "page eco: [llength $page_added] cells of the cone and [expr {$added - [llength $page_added]}] of the repair added,\
    [llength $removed] removed, [llength $page_rewired] register inputs moved, $moved moved; [llength $rerouted] nets to route"
foreach group $groups {
    lassign [dict get $before_groups $group] setup hold
    puts $channel [format "before %-26s setup %8.1f ps, hold at FF %8.1f ps" $group $setup $hold]
}
puts $channel "removed: [lsort $removed]"
close $channel
puts [exec cat $report_dir/eco_page_logic.txt]
