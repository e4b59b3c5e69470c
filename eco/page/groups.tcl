source eco/common.tcl
set database $::env(GROUPS_DB)
read_db $database
setup_design
set parasitics_source extracted
set parasitics_file [file rootname $database].spef
annotate_parasitics
read_sdc constraints/bigfork_ipf_func.sdc
annotate_parasitics

# The sequential unit's changed registers by name, with the whole block's figures
set channel [open $::env(GROUPS_REPORT) w]
puts $channel "[file tail $database]: [slack_text [round_slack]]"
foreach group {run_next proposal_base proposal_count proposal_first_distance} {
    set pins [get_pins "u_front.u_sequential.$group\[*/D"]
    set figures {}
    foreach {scene side} {slow max fast min slow min} {
        if {$side eq "max"} {
            set_case_analysis 0 [get_ports scan_en]
        }
        set worst 1e30
        foreach path [find_timing_paths -path_delay $side -to $pins -scene $scene -group_path_count 1] {
            set worst [expr {min($worst, [get_property $path slack])}]
        }
        if {$side eq "max"} {
            unset_case_analysis [get_ports scan_en]
        }
        lappend figures $worst
    }
    puts $channel [format "%-26s setup at SS %7.1f ps, hold at FF %7.1f ps, hold at SS %7.1f ps" $group {*}$figures]
}
close $channel
puts [exec cat $::env(GROUPS_REPORT)]
