source flow/settings.tcl
set flow_corners {slow SS fast FF}
source flow/load.tcl
set ::clock_tree_built 1
set stage $::env(REPORT_STAGE)
open_stage $stage
set block [ord::get_db_block]

set parasitics [stage_timing $stage]

set report_file $::env(FLOW_BUILD)/reports/$stage.rpt
file mkdir [file dirname $report_file]
set report [open $report_file w]

# SLACK BY CORNER
# Setup is read at the slow corner in functional mode. Hold is read at the fast corner and at the slow one with
# the scan enable free, which covers the hold paths of both modes.
proc slack {corner side} {
    set scene [sta::find_scene $corner]
    return [list [expr {[sta::worst_slack_scene $scene $side] * 1e12}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]]
}
set_case_analysis 0 [get_ports scan_en]
lassign [slack slow max] wns tns
unset_case_analysis [get_ports scan_en]
lassign [slack fast min] whs ths
lassign [slack slow min] slow_whs slow_ths
puts $report [format "stage %s, parasitics from %s, clock core_clk %.1f ps" $stage $parasitics \
    [get_property [get_clocks core_clk] period]]
puts $report [format "setup at SS: WNS %.1f ps, TNS %.1f ps" $wns $tns]
puts $report [format "hold at FF: WHS %.1f ps, THS %.1f ps" $whs $ths]
puts $report [format "hold at SS: WHS %.1f ps, THS %.1f ps" $slow_whs $slow_ths]

# ELECTRICAL LIMITS
# The SDC sets no fanout limit, and the fanout count crashes the timer (signal 11 in CheckFanouts) without one.
set slew_count [sta::max_slew_violation_count]
set capacitance_count [sta::max_capacitance_violation_count]
puts $report "limit violations: slew $slew_count, capacitance $capacitance_count"

# CELLS AND THRESHOLD VOLTAGE SHARE
# Taps and fill are left out of the counts, and buffers are counted among them too.
set counts [dict create SLVT 0 LVT 0 RVT 0]
set buffers 0
set cell_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        continue
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[regexp {^(BUF|HB)} $name]} {
        incr buffers
    }
    switch -glob $name {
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
puts $report [format "cells %d (buffers %d), cell area %.1f um2: %s" $total $buffers $cell_area [join $share ", "]]

# ROUTING FIGURES
# The routing stages leave their own figures beside the database.
foreach file [glob -nocomplain $::env(FLOW_BUILD)/reports/${stage}_*.txt] {
    set channel [open $file]
    puts -nonewline $report [read $channel]
    close $channel
}
puts $report ""

# WORST PATHS
close $report
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report_file
unset_case_analysis [get_ports scan_en]
report_checks -path_delay min -scenes fast -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report_file
report_check_types -max_slew -max_capacitance -violators -digits 1 >> $report_file
report_design_area >> $report_file

puts [format "%s: WNS %.1f ps, TNS %.1f ps at SS; WHS %.1f ps, THS %.1f ps at FF; WHS %.1f ps at SS; cells %d, area %.0f um2: %s" \
    $stage $wns $tns $whs $ths $slow_whs $total $cell_area [join $share ", "]]
