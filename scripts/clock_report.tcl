# Usage: FLOW_BUILD=DIR CLOCK_REPORT_STAGE=NAME openroad -no_init -exit scripts/clock_report.tcl, from the project root.
source flow/settings.tcl
set flow_corners {slow SS typical TT fast FF}
source flow/load.tcl
set ::clock_tree_built 1
set stage $::env(CLOCK_REPORT_STAGE)
open_stage $stage
set block [ord::get_db_block]

set parasitics [stage_timing $stage]

# SINKS
# Registers are the tree's sinks. Clock gates feed sub-trees and the SRAM clock pins hang on the tree's
# leaves, so both are listed apart.
set register_pins {}
set gate_pins {}
set macro_pins {}
foreach pin [sta::all_registers -clock_pins] {
    set cell_name [[[$pin instance] cell] name]
    if {![string match fake* $cell_name] && ![string match ICG* $cell_name]} {
        lappend register_pins $pin
    }
}
foreach macro [get_cells -hierarchical -filter "ref_name =~ fake*"] {
    lappend macro_pins {*}[get_pins -of_objects $macro -filter "name =~ *clk"]
}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    lappend gate_pins [get_pins -of_objects $gate -filter "name == CLK"]
}

# PORT REGISTERS
# Registers that start or end a path at a data port, found by walking the netlist through combinational
# cells. The scan enable and the reset are left out, since every mode holds the first by case analysis and
# the second has no clocked relation at the port. Clock gates and SRAMs end a walk.
proc walk_to_registers {net direction} {
    set found {}
    set seen {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getId]]} {
            continue
        }
        dict set seen [$net getId] 1
        foreach iterm [$net getITerms] {
            if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [string match ICG* [$master getName]]} {
                continue
            }
            if {[$master isSequential]} {
                dict set found [$inst getName] 1
                continue
            }
            foreach other [$inst getITerms] {
                set next [$other getNet]
                if {$next ne "NULL" && ($direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal])} {
                    lappend queue $next
                }
            }
        }
    }
    return [dict keys $found]
}

set port_registers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in {clk scan_en rst_n} || [$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    set direction [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "backward"}]
    foreach name [walk_to_registers $net $direction] {
        dict set port_registers $name 1
    }
}

# ARRIVALS
# The latency of a pin is the midpoint of its early and late arrival of the rising edge, which is the
# underated latency under the symmetric OCV derates.
sta::worst_slack_cmd max
proc pin_latencies {pin} {
    set vertex [lindex [$pin vertices] 0]
    set found {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ core_clk \^ \(clock prop\)} [$path tag] -> corner]} {
                continue
            }
            dict lappend found $corner [$path arrival]
        }
        $paths finish
    }
    return [dict map {corner times} $found {expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}}]
}

# The rising slew in ps, the SDC's time unit.
proc pin_slew {pin corner} {
    set vertex [lindex [$pin vertices] 0]
    return [string trim [$vertex slew_scenes_string rise [list [sta::find_scene $corner]] max 0 3]]
}

proc summary {values} {
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list [lindex $sorted 0] $mean [lindex $sorted end]]
}

# The specification's limit, 5% of the period, in ps.
set port_skew_limit [expr {$port_skew_share * [get_property [get_clocks core_clk] period]}]

set report_file $::env(FLOW_BUILD)/reports/clock_$stage.rpt
file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report "clock core_clk, stage $stage, parasitics from $parasitics, latency in ps at the midpoint of early and late"
puts $report [format "sinks: %d registers, %d clock gates, %d SRAM clock pins, %d port registers" \
    [llength $register_pins] [llength $gate_pins] [llength $macro_pins] [dict size $port_registers]]

set buffers {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                dict incr buffers $master
            }
        }
    }
}
puts $report "tree buffers: [tcl::mathop::+ 0 {*}[dict values $buffers]] ([join [lsort -stride 2 -index 0 $buffers] {, }])"
puts $report ""
puts $report [format "%-8s %8s %8s %8s %8s   %8s %8s   %8s %8s %6s   %10s %10s" corner \
    "reg min" "reg mean" "reg max" skew "SRAM min" "SRAM max" "port min" "port max" limit "slew max" "at pin"]

set summary_line {}
foreach corner [dict keys $flow_corners] {
    set latencies {}
    set port_latencies {}
    foreach pin $register_pins {
        set latency [dict get [pin_latencies $pin] $corner]
        lappend latencies $latency
        if {[dict exists $port_registers [[sta::sta_to_db_inst [$pin instance]] getName]]} {
            lappend port_latencies $latency
        }
    }
    set macro_latencies {}
    foreach pin $macro_pins {
        lappend macro_latencies [dict get [pin_latencies $pin] $corner]
    }
    lassign [summary $latencies] low mean high
    lassign [summary $macro_latencies] macro_low macro_mean macro_high
    lassign [summary $port_latencies] port_low port_mean port_high

    set worst_slew 0
    set worst_pin ""
    foreach pin [concat $register_pins $macro_pins $gate_pins] {
        set slew [pin_slew $pin $corner]
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin [get_full_name $pin]
        }
    }
    set scale 1e12
    set port_offset [expr {max($mean - $port_low, $port_high - $mean) * $scale}]
    set verdict [expr {$port_offset <= $port_skew_limit ? "met" : "missed"}]
    puts $report [format "%-8s %8.1f %8.1f %8.1f %8.1f   %+8.1f %+8.1f   %+8.1f %+8.1f %6s   %10.1f   %s" $corner \
        [expr {$low * $scale}] [expr {$mean * $scale}] [expr {$high * $scale}] [expr {($high - $low) * $scale}] \
        [expr {($macro_low - $mean) * $scale}] [expr {($macro_high - $mean) * $scale}] \
        [expr {($port_low - $mean) * $scale}] [expr {($port_high - $mean) * $scale}] $verdict \
        $worst_slew $worst_pin]
    lappend summary_line [format "%s insertion %.0f ps, skew %.0f ps, port registers %+.0f to %+.0f ps (%s)" $corner \
        [expr {$mean * $scale}] [expr {($high - $low) * $scale}] \
        [expr {($port_low - $mean) * $scale}] [expr {($port_high - $mean) * $scale}] $verdict]
}
puts $report ""
puts $report "SRAM and port columns are offsets from the registers' mean latency. The port registers must lie"
puts $report "within [format %.1f $port_skew_limit] ps (5% of the period) of that mean at every corner."
close $report

foreach corner {slow fast} {
    report_clock_skew -setup -scenes $corner -digits 1 >> $report_file
    report_clock_skew -hold -scenes $corner -digits 1 >> $report_file
}
puts "clock report: [join $summary_line {; }]"
