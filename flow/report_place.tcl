source flow/settings.tcl
source flow/load.tcl
open_stage 3_4_placed
estimate_parasitics -placement

set period [expr {[get_property [get_clocks core_clk] period]}]
set report_file $::env(FLOW_BUILD)/reports/place_[format %.0f $period]ps.rpt
file mkdir [file dirname $report_file]
set report [open $report_file w]

# SETUP AT SS
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
puts $report [format "clock core_clk period %.1f ps, SS 0.63 V 100 C, OCV 5%% (SRAM 10%%), setup uncertainty 30 ps" $period]
puts $report [format "WNS %.1f ps, TNS %.1f ps" [expr {min($wns, 0.0) * 1e12}] [expr {$tns * 1e12}]]
puts $report ""

# WORST PATHS
# Logic depth counts the cells that drive the path after its launching register or port.
puts $report [format "%-8s %-6s  %-50s %s" slack depth startpoint endpoint]
set paths [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
foreach path $paths {
    set depth 0
    foreach point [lrange [get_property $path points] 1 end] {
        set pin [get_property $point pin]
        if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
            incr depth
        }
    }
    puts $report [format "%-8.1f %-6d  %-50s %s" [get_property $path slack] $depth \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
puts $report ""
close $report
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report_file

# THRESHOLD VOLTAGE SHARE
set counts [dict create SLVT 0 LVT 0 RVT 0]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    switch -glob [$master getName] {
        *_ASAP7_75t_SL { dict incr counts SLVT }
        *_ASAP7_75t_L  { dict incr counts LVT }
        *_ASAP7_75t_R  { dict incr counts RVT }
    }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
set share {}
dict for {flavor count} $counts {
    lappend share [format "%s %d (%.1f%%)" $flavor $count [expr {100.0 * $count / $total}]]
}

set summary [format "place: period %.1f ps, WNS %.1f ps, TNS %.1f ps; cells %d: %s" $period \
    [expr {min($wns, 0.0) * 1e12}] [expr {$tns * 1e12}] $total [join $share ", "]]
puts $summary
set report [open $report_file a]
puts $report $summary
close $report
