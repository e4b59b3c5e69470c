source flow/settings.tcl
set flow_corners {slow SS fast FF}
source flow/load.tcl
set ::clock_tree_built 1
open_stage 4_1_cts

# LAYER ADJUSTMENTS
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
set report_dir $::env(FLOW_BUILD)/reports
file mkdir $report_dir
pin_access
global_route \
    -congestion_iterations 50 \
    -congestion_report_file $report_dir/5_1_global_route_congestion.rpt \
    -verbose

# CLOCK BRANCH BALANCE
# The routes move the branches' arrivals away from the placement estimates, so the branches are balanced
# again, and each round's changes are routed before the next is measured. The edits are made in incremental
# mode, which must be open before any net is added, or the router crashes on the new nets.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source flow/clock_balance.tcl
estimate_parasitics -global_routing
global_route -start_incremental
balance_clock_branches [[$block findBTerm clk] getNet] {
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    global_route -start_incremental
}
global_route -end_incremental

# TIMING REPAIR
# The SDC is read again on the routed estimates, so the port delays follow the tree as routed. Setup is
# repaired with the scan enable held at 0 and hold with it free, as after the tree. The resizer finds the
# parasitics inconsistent (EST-0104) after the balance's own edits unless the placement estimates are made
# once before the global-route ones.
read_sdc constraints/bigfork_ipf_func.sdc
estimate_parasitics -placement
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]
set setup_slack [sta::worst_slack_scene [sta::find_scene slow] max]
unset_case_analysis [get_ports scan_en]
set hold_slack [sta::worst_slack_scene [sta::find_scene fast] min]
puts [format "global route: before repair, worst setup slack %.1f ps at SS, worst hold slack %.1f ps at FF" \
    [expr {$setup_slack * 1e12}] [expr {$hold_slack * 1e12}]]
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_global_route_congestion_design.rpt
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $route_setup_margin -verbose
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $route_hold_margin -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_global_route_congestion_repaired.rpt

# DESIGN RULES AGAIN
# Timing repair resizes and buffers after the first design-rule repair, which it does not keep within the
# margins. In runs p9 and p10 one net left it at 265 ps of estimated slew, inside the limit of 320 ps but
# beyond the 30% margin, and extracted at 347 ps after detailed routing, where only a resized cell and a
# whole-die reroute could mend it. So the rules are repaired again, on the estimates of the repaired
# routes, with the same margins.
estimate_parasitics -global_routing
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_global_route_congestion_rules.rpt
check_placement -verbose

# ANTENNAS
# The ASAP7 technology LEF states no antenna rules and the library has no diode, so this finds nothing today.
repair_antennas -ratio_margin $antenna_ratio_margin -iterations 3
check_antennas -report_file $report_dir/5_1_global_route_antennas.rpt

estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]
set setup_slack [sta::worst_slack_scene [sta::find_scene slow] max]
unset_case_analysis [get_ports scan_en]
set hold_slack [sta::worst_slack_scene [sta::find_scene fast] min]
puts [format "global route: after repair, worst setup slack %.1f ps at SS, worst hold slack %.1f ps at FF" \
    [expr {$setup_slack * 1e12}] [expr {$hold_slack * 1e12}]]

write_db $::env(FLOW_BUILD)/5_1_global_route.odb
