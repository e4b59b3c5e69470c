source flow/settings.tcl
set flow_corners {slow SS fast FF}
source flow/load.tcl
set ::clock_tree_built 1
open_stage 5_1_global_route

if {![grt::have_routes]} {
    error "5_1_global_route.odb holds no global routes"
}

# DETAILED ROUTE
# The thread count is pinned by -threads on the command line.
puts "detailed route: [ord::thread_count] threads"
set report_dir $::env(FLOW_BUILD)/reports
file mkdir $report_dir
detailed_route \
    -output_drc $report_dir/5_2_detail_route_drc.rpt \
    -verbose 1

# CHECKS
set violations [drt::detailed_route_num_drvs]
check_antennas -report_file $report_dir/5_2_detail_route_antennas.rpt
set summary [open $report_dir/5_2_detail_route_route.txt w]
puts $summary "detailed route: $violations violations"
close $summary
if {![design_is_routed]} {
    error "the design has unrouted nets"
}
report_design_area

write_db $::env(FLOW_BUILD)/5_2_detail_route.odb
extract_spef $::env(FLOW_BUILD)/5_2_detail_route.spef
