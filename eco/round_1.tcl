source eco/common.tcl
open_round $base/6_final.odb $base/6_final.spef
set block [ord::get_db_block]
set before [round_slack]
puts "eco 1g0: round 1, core_clk [get_property [get_clocks core_clk] period] ps, before, [slack_text $before]"
set original [snapshot $block]
open_incremental_route

# SETUP BY VT SWAPS
# The resizer swaps to the fastest flavour that helps. Each swapped cell then goes back one flavour at a time
# (SLVT to LVT, LVT to RVT, never slower than in the base) while its setup slack stays above the margin, so
# SLVT stays only where LVT is not enough.
proc flavour {name} {
    regexp {_75t_(SL|L|R)$} $name -> flavour
    return [lsearch {R L SL} $flavour]
}

proc slower_master {name} {
    foreach {from to} {_75t_SL _75t_L _75t_L _75t_R} {
        if {[string match *$from $name]} {
            set twin [get_lib_cells -quiet [string range $name 0 end-[string length $from]]$to]
            return [expr {[llength $twin] ? [get_name [lindex $twin 0]] : ""}]
        }
    }
    return ""
}

# Instances and pins are looked up by name after every swap, since a swap leaves the timer's earlier objects stale.
proc worst_output_slack {name side} {
    set worst 1e30
    foreach pin [get_pins -of_objects [sta::find_instance $name] -filter "direction == output"] {
        set worst [expr {min($worst, [get_property $pin slack_$side])}]
    }
    return $worst
}

proc swap_back {block original margin} {
    set recovered 0
    dict for {name state} $original {
        set master [[[$block findInst $name] getMaster] getName]
        set slower [slower_master $master]
        if {$master eq [lindex $state 0] || $slower eq "" || [flavour $slower] < [flavour [lindex $state 0]]} {
            continue
        }
        replace_cell [sta::find_instance $name] $slower
        if {[worst_output_slack $name max] < $margin} {
            replace_cell [sta::find_instance $name] $master
        } else {
            incr recovered
        }
    }
    return $recovered
}

# The resizer times the nets of a swapped cell on global-route estimates, which read faster than their
# extraction (+4.0 ps against -16.3 ps on run p7e at 1.0 ns), and a swap back judged on them undid real
# slack (-25.0 ps after 388 swaps back). The passes therefore aim 25 ps past zero, read the extraction again
# after each pass, and go on while the extracted slack gains.
set swap_setup_margin 25.0          ;# ps, on the resizer's estimates
set pass_slack -1e9
for {set pass 1} {$pass <= 6} {incr pass} {
    set_case_analysis 0 [get_ports scan_en]
    repair_timing -setup -setup_margin $swap_setup_margin -sequence vt_swap -skip_pin_swap -skip_gate_cloning \
        -skip_buffering -skip_buffer_removal -skip_size_down -skip_last_gasp
    unset_case_analysis [get_ports scan_en]
    annotate_parasitics
    set after_setup_swaps [round_slack]
    puts "eco 1g0: swap pass $pass, [slack_text $after_setup_swaps], SLVT [format %.2f [slvt_share $block]]%,\
        [count_swaps $original $block] swaps"
    set setup [lindex $after_setup_swaps 0]
    if {$setup >= 0.0 || $setup <= $pass_slack} {
        break
    }
    set pass_slack $setup
}

# The swaps back are undone where the extraction read after them shows a setup miss that was not there, or
# a larger one.
set masters {}
dict for {name state} $original {
    dict set masters $name [[[$block findInst $name] getMaster] getName]
}
set_case_analysis 0 [get_ports scan_en]
set recovered [swap_back $block $original $swap_setup_margin]
unset_case_analysis [get_ports scan_en]
annotate_parasitics
set after_recovery [round_slack]
if {[lindex $after_recovery 0] < min(0.0, [lindex $after_setup_swaps 0])} {
    dict for {name master} $masters {
        if {[[[$block findInst $name] getMaster] getName] ne $master} {
            replace_cell [sta::find_instance $name] $master
        }
    }
    annotate_parasitics
    puts "eco 1g0: $recovered swaps back undone, since they gave [slack_text $after_recovery]"
} else {
    puts "eco 1g0: after $recovered swaps back, [slack_text $after_recovery]"
}
set slvt [slvt_share $block]
if {$slvt > $slvt_ceiling_pct} {
    error "SLVT is [format %.2f $slvt]% of cells, over the round's ceiling of $slvt_ceiling_pct%"
}

# HOLD BY VT SWAPS
# Each cell on a failing hold path that keeps setup slack to spare goes one flavour slower, which changes no
# wire either. Registers, clock gates and macros keep their masters. Each path is found again after the swaps
# on the previous one, since a swap invalidates the timer's paths.
proc hold_endpoints {} {
    set endpoints {}
    foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 10000] {
        lappend endpoints [get_full_name [$path pin]]
    }
    return $endpoints
}

proc data_cells {endpoint} {
    set path [find_timing_paths -path_delay min -to [sta::find_pin $endpoint]]
    set cells {}
    foreach pin [lrange [[$path path] pins] 1 end] {
        set inst [get_cells -quiet -of_objects $pin]
        if {![llength $inst] || [regexp {^(SDF|DFF|ICG|DHL|DLL|fake)} [get_property $inst ref_name]]} {
            break
        }
        if {[get_property $pin direction] eq "output"} {
            lappend cells [get_full_name $inst]
        }
    }
    return $cells
}

set hold_swaps 0
foreach endpoint [hold_endpoints] {
    foreach name [data_cells $endpoint] {
        set slack [get_property [sta::find_pin $endpoint] slack_min]
        if {$slack >= 0.0} {
            break
        }
        set master [get_property [sta::find_instance $name] ref_name]
        set slower [slower_master $master]
        if {$slower eq "" || [worst_output_slack $name max] < $hold_swap_setup_margin} {
            continue
        }
        replace_cell [sta::find_instance $name] $slower
        if {[worst_output_slack $name max] < $hold_swap_setup_margin || \
                [get_property [sta::find_pin $endpoint] slack_min] <= $slack} {
            replace_cell [sta::find_instance $name] $master
        } else {
            incr hold_swaps
        }
    }
}
annotate_parasitics
set after_swaps [round_slack]
puts "eco 1g0: after $hold_swaps hold swaps, [slack_text $after_swaps]"

# SWAP LIST
# With the incremental route open, the swaps in this session drop the detailed wires of every net on a
# swapped cell (1,387 nets in the trial on run p6r), so the swaps are listed here and eco/apply_swaps.tcl
# makes them on a fresh copy of the base database.
set channel [open $build/eco_1_swaps.txt w]
dict for {name state} $original {
    set master [[[$block findInst $name] getMaster] getName]
    if {$master ne [lindex $state 0]} {
        puts $channel [list $name $master]
    }
}
close $channel
write_log 1 $after_swaps [count_swaps $original $block] [slvt_share $block] 0 0 0 0
