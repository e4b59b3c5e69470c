source eco/common.tcl
source eco/1g067/paths.tcl
open_round $base/6_final.odb $base/6_final.spef
set block [ord::get_db_block]
set period [get_property [get_clocks core_clk] period]
set before [round_slack]
set lines [list "base at core_clk $period ps on its extraction: [slack_text $before]"]

# FAILING ENDPOINTS BY CLASS
set_case_analysis 0 [get_ports scan_en]
set classes {}
set worst {}
foreach path_end [find_timing_paths -path_delay max -scenes slow -slack_max 0 -group_path_count 1000000 \
        -endpoint_path_count 1] {
    set class [path_class $path_end]
    set slack [get_property $path_end slack]
    if {![dict exists $classes $class]} {
        dict set classes $class [dict create count 0 tns 0.0 wns 0.0 deep 0]
        dict set worst $class $path_end
    }
    dict with classes $class {
        incr count
        set tns [expr {$tns + $slack}]
        if {$slack < -30.0} {
            incr deep
        }
        if {$slack < $wns} {
            set wns $slack
            dict set worst $class $path_end
        }
    }
}
if {![dict size $classes]} {
    error "no failing endpoint at $period ps"
}

# DELAY SHARES OF EACH CLASS'S WORST PATH
# The paths' objects go stale at the first swap below, so names and figures are taken first.
set trials {}
lappend lines "" [format "%-34s %6s %6s %9s %11s" class paths "< -30" "WNS ps" "TNS ps"]
dict for {class figures} [lsort -stride 2 -index {1 5} -real $classes] {
    dict with figures {
        lappend lines [format "%-34s %6d %6d %9.1f %11.1f" $class $count $deep $wns $tns]
    }
}
lappend lines "" "worst path of each class, ps: launch clock, clock-to-output or SRAM access, cells (RVT, LVT, SLVT), wires, capture clock, setup"
set scratch $report_dir/path_[pid].json
dict for {class path_end} $worst {
    set end [get_full_name [get_property $path_end endpoint]]
    set pins {}
    foreach point [lrange [get_property $path_end points] 1 end-1] {
        lappend pins [get_full_name [get_property $point pin]]
    }
    dict set trials $class [list $end [path_cells $path_end] [get_property $path_end slack] $pins \
        [get_full_name [get_property $path_end startpoint]]]
}
dict for {class trial} $trials {
    set end [lindex $trial 0]
    set shares [path_shares $end $scratch]
    set flavours [dict get $shares flavours]
    set data [expr {[dict get $shares launch] + [dict get $shares cells] + [dict get $shares wires]}]
    lappend lines "$class: [dict get $shares start] -> $end" [format \
        "    slack %.1f; launch clock %.1f, launch %.1f, cells %.1f (%.1f, %.1f, %.1f), wires %.1f; capture clock %.1f, setup %.1f" \
        [dict get $shares slack] [dict get $shares launch_latency] [dict get $shares launch] [dict get $shares cells] \
        [dict get $flavours R] [dict get $flavours L] [dict get $flavours SL] [dict get $shares wires] \
        [dict get $shares capture_latency] [dict get $shares setup]]
    lappend lines [format "    of the data path's %.1f ps: launch %.0f%%, cells %.0f%%, wires %.0f%%" $data \
        [expr {100.0 * [dict get $shares launch] / $data}] [expr {100.0 * [dict get $shares cells] / $data}] \
        [expr {100.0 * [dict get $shares wires] / $data}]]
}

# REACH OF CELL SPEED
# Every swappable cell of the worst path, the launching register included, goes to SLVT. The same path is
# timed again through each of its pins, and so is the endpoint, whose worst path may then be another one.
# Then every cell goes back, and the endpoint must read as before, or the swaps lost the extraction of their
# nets and the trial says nothing.
proc endpoint_target {name} {
    set target [sta::find_pin $name]
    return [expr {$target eq "NULL" ? [get_ports $name] : $target}]
}

proc endpoint_slack {name} {
    return [get_property [lindex [find_timing_paths -path_delay max -scenes slow -to [endpoint_target $name]] 0] slack]
}

proc same_path_slack {start pins end} {
    set through {}
    foreach pin $pins {
        lappend through -through [sta::find_pin $pin]
    }
    set path_end [lindex [find_timing_paths -path_delay max -scenes slow -from [endpoint_target $start] {*}$through \
        -to [endpoint_target $end]] 0]
    return [get_property $path_end slack]
}

lappend lines "" "the same paths with every cell of the data path and the launching register in SLVT:" \
    "class, slack before, the same path after, the endpoint's worst path after, cells swapped"
dict for {class trial} $trials {
    lassign $trial end cells slack pins start
    set masters {}
    set swapped 0
    foreach name $cells {
        set master [get_property [sta::find_instance $name] ref_name]
        dict set masters $name $master
        set twin [flavour_twin $master 2]
        if {$twin ne "" && $twin ne $master} {
            replace_cell [sta::find_instance $name] $twin
            incr swapped
        }
    }
    set same [same_path_slack $start $pins $end]
    set fast [endpoint_slack $end]
    dict for {name master} $masters {
        replace_cell [sta::find_instance $name] $master
    }
    set again [endpoint_slack $end]
    if {abs($again - $slack) > 0.05} {
        error "$end reads [format %.2f $again] ps after the trial, against [format %.2f $slack] ps before it"
    }
    lappend lines [format "%-34s %7.1f ps, %7.1f ps (%+.1f), %7.1f ps, %d of %d cells" $class $slack $same \
        [expr {$same - $slack}] $fast $swapped [llength $cells]]
}
unset_case_analysis [get_ports scan_en]

set channel [open $report_dir/path_classes.txt w]
puts $channel [join $lines \n]
close $channel
puts [join [lmap line $lines {string cat "measure: " $line}] \n]
