# Usage: HANDOFF_FOLDER=DIR HANDOFF_NAME=NAME HANDOFF_MODE=func|shift openroad -no_init -no_splash -exit
# scripts/handoff_sdc.tcl, from the project root. scripts/handoff_check.tcl runs it and reads its lines.
set folder $::env(HANDOFF_FOLDER)
set name $::env(HANDOFF_NAME)
set mode $::env(HANDOFF_MODE)
set platform $::env(FLOW_HOME)/platforms/asap7

# KIT VIEWS
# The functional mode is timed at SS and the shift mode at FF, each with that corner's SPEF. Every threshold
# flavour is read, since the 1.0 GHz revision may hold SLVT cells.
set process [dict get {func SS shift FF} $mode]
set corner [dict get {func slow shift fast} $mode]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
source $platform/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_2*.lib*]] 0]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# DESIGN
read_verilog $folder/$name.v
link_design bigfork_ipf
read_spef $folder/${name}_$corner.spef
read_sdc $folder/${name}_$mode.sdc

# The mode's one clock, and the worst slack of each kind as the netlist and SPEF give it
set clocks [all_clocks]
if {[llength $clocks] != 1} {
    puts "sdc: FAIL ${name}_$mode.sdc defines [llength $clocks] clocks"
    exit 1
}
set clock [get_name [lindex $clocks 0]]
set period [get_property [lindex $clocks 0] period]
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "sdc: %s_%s.sdc read alone: %s at %.1f ps; at %s, setup slack %.1f ps, hold slack %.1f ps" \
    $name $mode $clock $period $process [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]

# OUTPUT TIMES
# The earliest and latest arrival at the functional outputs, counted from the clock edge at clk, against
# which the timing model's single clock-to-output delay per arc can be judged.
if {$mode eq "func"} {
    set times {}
    foreach port [get_ports {fb_ready l2_req_valid l2_req_line* l2_req_tag*}] {
        foreach delay {min max} {
            set path [lindex [find_timing_paths -to $port -path_delay $delay] 0]
            if {$path ne ""} {
                lappend times [list [get_property [lindex [get_property $path points] end] arrival] [get_name $port]]
            }
        }
    }
    set times [lsort -real -index 0 $times]
    puts [format "sdc: outputs at %s change from %.1f ps (%s) to %.1f ps (%s) after the clock edge at clk" $process \
        {*}[lindex $times 0] {*}[lindex $times end]]
}

puts "sdc: done"
