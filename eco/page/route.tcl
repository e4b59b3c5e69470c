source eco/common.tcl
source eco/page/edit.tcl
read_db $build/eco_placed.odb
setup_design
set block [ord::get_db_block]
set start [clock seconds]

# WHOLE-DIE ROUTE
# The router checks no corner spacing against wires that it holds fixed as special shapes, so a route of
# the changed nets alone among the base's wires left Corner_Spacing violations that sign-off's routing
# rules find (82 after 306 nets on the base). With the clock nets' wires kept and every signal net laid
# again, 244 spacing violations on M1 and M2 stayed from the fourth pass on. Every net is therefore laid
# again from new global routes, with the base flow's settings, and the power grid stays.
set cleared 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
    $net clearGuides
}
puts "page route: wires of $cleared nets cleared"

foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route \
    -congestion_iterations 50 \
    -congestion_report_file $report_dir/eco_page_congestion.rpt \
    -verbose

# REPAIR ON THE GLOBAL ROUTES
# The steps of the base flow's global-route stage: design rules, setup with the scan enable held at 0, hold
# with it free, and the design rules again, since timing repair does not keep them. In run pg2 the route
# repaired hold alone, and sign-off found setup 186.6 ps short on the cone, which the round had sized on
# placement estimates, and 58 pins over the slew limit on nets laid again. Setup aims at zero rather than
# the base flow's margin, which would take up every path of the base again, since the base's own repair
# ends near zero on these estimates (run p13: -2.2 ps here, +14.1 ps in sign-off). Frozen cells keep their
# masters, and only new and resized cells move.
# The SDC is read again on the route estimates, since its port delays count from the registers' mean clock
# arrival when it is read.
estimate_parasitics -global_routing
read_sdc constraints/bigfork_ipf_func.sdc
estimate_parasitics -placement
estimate_parasitics -global_routing
set before [round_slack]
puts "page route: global routes, [slack_text $before]"

set placed [snapshot $block]
proc legalize {placed report} {
    global block report_dir
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $placed $name] || [$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        if {[footprint [lindex [dict get $placed $name] 0]] eq [footprint [[$inst getMaster] getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $report_dir/$report
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    estimate_parasitics -global_routing
}

# Registers, clock gates and latches keep their masters because every such master is made unavailable,
# since the resizer stops (RSZ-3006) on a net that it would buffer at a held instance's data pin. The
# clock cells are held by instance: the resizer does not repair their nets.
set_dont_use [get_lib_cells {*/SDF* */DFF* */ICG* */DHL* */DLL*}]
set frozen {}
foreach inst [$block getInsts] {
    if {[is_logic $inst] && [is_frozen $inst] && ![$inst isBlock]
            && ![regexp {^(SDF|DFF|ICG|DHL|DLL)} [[$inst getMaster] getName]]} {
        set_dont_touch [sta::find_instance [$inst getName]]
        lappend frozen [$inst getName]
    }
}
set cells_before [llength [$block getInsts]]
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
legalize $placed eco_page_congestion_design.rpt
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0.0 -verbose
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $route_hold_margin -verbose
legalize $placed eco_page_congestion_repaired.rpt
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
legalize $placed eco_page_congestion_rules.rpt
check_placement -verbose
foreach name $frozen {
    unset_dont_touch [sta::find_instance $name]
}
set repair_cells [expr {[llength [$block getInsts]] - $cells_before}]
set resized 0
set moved 0
dict for {name state} [snapshot $block] {
    if {![dict exists $placed $name]} {
        continue
    }
    if {[lindex [dict get $placed $name] 0] ne [lindex $state 0]} {
        incr resized
    }
    if {[lindex [dict get $placed $name] 1] ne [lindex $state 1]} {
        incr moved
    }
}
set after [round_slack]
puts "page route: after repair ($repair_cells cells added, $resized resized, $moved moved), [slack_text $after]"

# The repaired database, from which a detailed route can be tried again without the repair
write_db $build/eco_repaired.odb

# DETAILED ROUTE
detailed_route \
    -output_drc $report_dir/eco_page_route_drc.rpt \
    -verbose 1
set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $report_dir/eco_page_route_antennas.rpt]
if {![design_is_routed]} {
    error "page route: the design has unrouted nets"
}
write_db $build/eco_routed.odb

set channel [open $report_dir/eco_page_route.txt w]
puts $channel [format "eco route: whole die in %d s, %d nets laid again; %d violations, %d antenna violations" \
    [expr {[clock seconds] - $start}] $cleared $violations $antennas]
puts $channel "eco route: global routes before repair, [slack_text $before]"
puts $channel "eco route: after repair ($repair_cells cells added, $resized resized, $moved moved), [slack_text $after]"
close $channel
