# PATH CLASSES
# A failing setup path is put in the first class whose rule matches it, mostly by its endpoint: the bank
# result registers end the table read and way select, the candidate registers the merge of bank results and
# sequential lines, and the filter and queue registers the filter check and allocation of L4.
proc pin_master {pin} {
    set inst [get_cells -quiet -of_objects $pin]
    return [expr {[llength $inst] ? [get_property $inst ref_name] : ""}]
}

proc path_class {path_end} {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set end_name [get_full_name $end]
    if {![llength [get_cells -quiet -of_objects $start]] || ![llength [get_cells -quiet -of_objects $end]]} {
        return ports
    }
    if {[string match fake* [pin_master $end]]} {
        return "SRAM inputs"
    }
    if {[pin_master $start] eq "fakeram_256x64" || [regexp {^u_front\.u_bank_[0-3]\.} $end_name]} {
        return "table read and way select"
    }
    if {[regexp {^u_filter\.candidate} $end_name]} {
        return "candidate compare"
    }
    if {[regexp {^u_(filter|queue)\.} $end_name]} {
        return "L4 filter check and allocation"
    }
    if {[pin_master $start] eq "fakeregfile_128x64"} {
        return "record read"
    }
    set unit [lindex [split $end_name .] 0]
    regexp {^(u_[a-z0-9_]+)(\.u_[a-z0-9_]+)?} $end_name unit
    return "other, $unit"
}

# DELAY SHARES
# The worst path to an endpoint is read from the timer's JSON report, in seconds. The launch is the
# register's clock-to-output or the macro's access time after the launch clock's arrival, or a port's input
# delay. Each later step is a cell where it ends on an output pin and a wire where it ends on an input.
package require json

proc path_report {end_name scratch} {
    set target [sta::find_pin $end_name]
    if {$target eq "NULL"} {
        set target [get_ports $end_name]
    }
    report_checks -path_delay max -scenes slow -to $target -format json > $scratch
    set channel [open $scratch]
    set report [json::json2dict [read $channel]]
    close $channel
    file delete $scratch
    return [lindex [dict get $report checks] 0]
}

proc path_shares {end_name scratch} {
    set check [path_report $end_name $scratch]
    set ps 1e12
    set latency 0.0
    if {[dict exists $check source_clock_path] && [llength [dict get $check source_clock_path]]} {
        set latency [expr {$ps * [dict get [lindex [dict get $check source_clock_path] end] arrival]}]
    }
    set capture 0.0
    if {[dict exists $check target_clock_path] && [llength [dict get $check target_clock_path]]} {
        set capture [expr {$ps * [dict get [lindex [dict get $check target_clock_path] end] arrival]}]
    }
    set points [dict get $check source_path]
    set previous [expr {$ps * [dict get [lindex $points 0] arrival]}]
    set launch [expr {$previous - $latency}]
    set cells 0.0
    set wires 0.0
    set flavours {R 0.0 L 0.0 SL 0.0 other 0.0}
    foreach point [lrange $points 1 end] {
        set arrival [expr {$ps * [dict get $point arrival]}]
        set step [expr {$arrival - $previous}]
        set pin [sta::find_pin [dict get $point pin]]
        if {$pin ne "NULL" && [get_property $pin direction] eq "output"} {
            set cells [expr {$cells + $step}]
            set flavour other
            regexp {_75t_(SL|L|R)$} [dict get $point cell] -> flavour
            dict set flavours $flavour [expr {[dict get $flavours $flavour] + $step}]
        } else {
            set wires [expr {$wires + $step}]
        }
        set previous $arrival
    }
    return [dict create start [dict get $check startpoint] launch_latency $latency launch $launch cells $cells \
        wires $wires capture_latency $capture setup [expr {$ps * [dict get $check margin]}] \
        slack [expr {$ps * [dict get $check slack]}] flavours $flavours]
}

# THRESHOLD FLAVOURS
# RVT, LVT and SLVT share footprint and pins, so a swap keeps every wire.
proc flavour_rank {master} {
    if {![regexp {_75t_(SL|L|R)$} $master -> flavour]} {
        return -1
    }
    return [lsearch {R L SL} $flavour]
}

proc flavour_twin {master rank} {
    if {![regexp {^(.*_75t_)(SL|L|R)$} $master -> stem]} {
        return ""
    }
    set twin $stem[lindex {R L SL} $rank]
    return [expr {[llength [get_lib_cells -quiet */$twin]] ? $twin : ""}]
}

# Registers may change flavour, clock gates and the clock tree may not, and macros have none.
proc swappable {inst} {
    set master [get_property $inst ref_name]
    if {[regexp {^(ICG|fake)} $master] || [flavour_rank $master] < 0} {
        return 0
    }
    foreach iterm [[sta::sta_to_db_inst $inst] getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 0
        }
    }
    return 1
}

# The launching register and every cell of the data path, by full name
proc path_cells {path_end} {
    set cells {}
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
            continue
        }
        set inst [get_cells -quiet -of_objects $pin]
        if {[llength $inst] && [swappable $inst]} {
            lappend cells [get_full_name $inst]
        }
    }
    return $cells
}
