source eco/common.tcl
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

# HOLD ON THE GLOBAL ROUTES
# The round left hold to the routes, as the base flow does at this point, with the same margin and the scan
# enable free. Only the new buffers move: every other cell is locked around the legalization.
# The SDC is read again on the route estimates, since its port delays count from the registers' mean clock
# arrival when it is read.
estimate_parasitics -global_routing
read_sdc constraints/bigfork_ipf_func.sdc
estimate_parasitics -placement
estimate_parasitics -global_routing
set before [round_slack]
puts "page route: global routes, [slack_text $before]"
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend locked $inst
    }
}
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $route_hold_margin -verbose
set hold_buffers [expr {[llength [$block getInsts]] - $cells_before}]
foreach inst $locked {
    $inst setPlacementStatus LOCKED
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/eco_page_congestion_hold.rpt
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
estimate_parasitics -global_routing
set after [round_slack]
puts "page route: after hold repair ($hold_buffers buffers), [slack_text $after]"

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
puts $channel [format "eco route: whole die in %d s, %d nets laid again; %d hold buffers; %d violations, %d antenna violations;\
    global routes before hold repair %s" \
    [expr {[clock seconds] - $start}] $cleared $hold_buffers $violations $antennas [slack_text $before]]
close $channel
