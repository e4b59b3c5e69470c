# Usage: HANDOFF_FOLDER=DIR HANDOFF_NAME=NAME HANDOFF_PERIOD_PS=P HANDOFF_WORK=DIR openroad -no_init -no_splash -exit
# scripts/handoff_top.tcl, from the project root. scripts/handoff_check.tcl runs it and reads its lines.
source flow/settings.tcl
set folder $::env(HANDOFF_FOLDER)
set name $::env(HANDOFF_NAME)
set period $::env(HANDOFF_PERIOD_PS)
set work $::env(HANDOFF_WORK)
set platform $::env(FLOW_HOME)/platforms/asap7
set failures 0

proc fail {detail} {
    global failures
    puts "readback: FAIL $detail"
    incr failures
}

# KIT AND BLOCK VIEWS
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $folder/$name.lef
foreach group {INVBUF SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_RVT_SS_nldm_2*.lib*]] 0]
}
read_liberty $folder/${name}_slow.lib

# ABSTRACT
set db [ord::get_db]
set master [$db findMaster bigfork_ipf]
if {$master eq "NULL" || [$master getType] ne "BLOCK"} {
    puts "readback: FAIL $name.lef has no block bigfork_ipf"
    exit 1
}
set dbu [[$db getTech] getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
puts [format "readback: block bigfork_ipf %.3f x %.3f um" $width $height]

# The keep-out is the core's northeast 30 x 30 um and the margin beyond it to the die corner.
set keepout_x [expr {$width - $core_margin - $keepout_size}]
set keepout_y [expr {$height - $core_margin - $keepout_size}]
proc in_keepout {box} {
    global dbu keepout_x keepout_y
    return [expr {[$box xMax] > round($keepout_x * $dbu) && [$box yMax] > round($keepout_y * $dbu)}]
}

# Each signal pin lies on its edge: fetch, event, clock and reset on the west, L2 on the east, scan on the
# south. The supplies are M7 straps.
set lef_pins {}
set off_edge {}
set in_keepout {}
foreach mterm [$master getMTerms] {
    set pin [$mterm getName]
    set boxes {}
    foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
    }
    if {![llength $boxes]} {
        fail "LEF pin $pin has no shape"
        continue
    }
    foreach box $boxes {
        if {[in_keepout $box]} {
            lappend in_keepout $pin
        }
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
        set layers {}
        foreach box $boxes {
            lappend layers [[$box getTechLayer] getName]
        }
        if {[lsort -unique $layers] ne "M7"} {
            fail "supply pin $pin is on [lsort -unique $layers], not on M7 straps"
        }
        dict set lef_pins $pin [$mterm getSigType]
        continue
    }
    dict set lef_pins $pin [$mterm getIoType]
    set box [lindex $boxes 0]
    switch -glob $pin {
        l2_* {set edge east; set on_edge [expr {[$box xMax] == [$master getWidth]}]}
        scan_* {set edge south; set on_edge [expr {[$box yMin] == 0}]}
        default {set edge west; set on_edge [expr {[$box xMin] == 0}]}
    }
    if {!$on_edge} {
        lappend off_edge "$pin (not on the $edge edge)"
    }
}
foreach supply {VDD VSS} {
    if {![dict exists $lef_pins $supply]} {
        fail "no LEF pin $supply"
    }
}
if {[llength $off_edge]} {
    fail "[llength $off_edge] pins off their edge: [lrange $off_edge 0 4]"
}
if {[llength $in_keepout]} {
    fail "pins in the keep-out: [lrange [lsort -unique $in_keepout] 0 4]"
}

# Obstructions cover every routing layer of the block except the keep-out, where nothing may be drawn.
set covered {}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {[in_keepout $box]} {
        fail "obstruction on $layer in the keep-out"
    }
    set area [expr {double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
    dict set covered $layer [expr {[dict exists $covered $layer] ? [dict get $covered $layer] + $area : $area}]
}
set open_area [expr {($width - $keepout_x) * ($height - $keepout_y)}]
foreach layer $keepout_layers {
    set area [expr {[dict exists $covered $layer] ? [dict get $covered $layer] : 0.0}]
    if {abs($area + $open_area - $width * $height) > 0.01} {
        fail [format "obstruction on %s covers %.1f um2, not the block less the keep-out (%.1f um2)" $layer $area \
            [expr {$width * $height - $open_area}]]
    }
}
puts [format "readback: %d LEF pins, obstructions on %s, keep-out from (%.3f, %.3f) to the corner free" \
    [dict size $lef_pins] [lsort [dict keys $covered]] $keepout_x $keepout_y]

# TIMING MODEL
# Every LEF pin has a Liberty port of the same direction and back. Every output has a clock-to-output arc.
# Every input with a load has setup and hold arcs, except three: the reset has only its bound, the scan
# enable is held at 0 in the functional mode, and the clock is the reference. An input without load is one
# that the block does not read.
set cell [get_lib_cells ${name}_slow/bigfork_ipf]
if {![llength $cell]} {
    puts "readback: FAIL ${name}_slow.lib has no cell bigfork_ipf"
    exit 1
}
set arcs {}
foreach arc_set [$cell timing_arc_sets] {
    set from [$arc_set from]
    if {$from ne "NULL"} {
        dict lappend arcs [[$arc_set to] name] [$arc_set role]
    }
}
set liberty_ports {}
set unread {}
foreach port [get_lib_pins ${name}_slow/bigfork_ipf/*] {
    if {[$port is_bus]} {
        continue
    }
    set pin [$port name]
    if {[dict exists $lef_pins $pin] && [dict get $lef_pins $pin] in {POWER GROUND}} {
        continue
    }
    set direction [get_property $port direction]
    dict set liberty_ports $pin $direction
    if {![dict exists $lef_pins $pin]} {
        fail "no LEF pin for Liberty port $pin"
        continue
    }
    if {[string tolower [dict get $lef_pins $pin]] ne $direction} {
        fail "$pin is [string tolower [dict get $lef_pins $pin]] in the LEF and $direction in the Liberty"
    }
    set roles [expr {[dict exists $arcs $pin] ? [dict get $arcs $pin] : {}}]
    if {$direction eq "output"} {
        if {"Reg Clk to Q" ni $roles} {
            fail "no clock-to-output arc on $pin"
        }
    } elseif {$pin eq "rst_n"} {
        if {"setup" ni $roles} {
            fail "no setup arc on $pin"
        }
    } elseif {$pin ni {clk scan_en}} {
        if {[get_property $port capacitance] == 0.0} {
            lappend unread $pin
        } elseif {"setup" ni $roles} {
            fail "no setup arc on $pin"
        } elseif {"hold" ni $roles} {
            fail "no hold arc on $pin"
        }
    }
}
dict for {pin type} $lef_pins {
    if {$type ni {POWER GROUND} && ![dict exists $liberty_ports $pin]} {
        fail "no Liberty port for LEF pin $pin"
    }
}
puts [format "readback: %d Liberty ports, %d timing arcs, %d inputs without load and arcs" \
    [dict size $liberty_ports] [tcl::mathop::+ 0 {*}[lmap roles [dict values $arcs] {llength $roles}]] [llength $unread]]

# The top's flops are clocked at the block's insertion delay, the midpoint of the model's clock tree path
# arcs, as a top tree balanced to the block's registers would clock them. The clock is propagated, since
# with an ideal clock the timer takes the insertion delay off the block's arcs a second time.
set channel [open $folder/${name}_slow.lib]
set liberty [read $channel]
close $channel
set insertion {}
foreach side {min max} {
    set pattern "timing_type\\s*:\\s*${side}_clock_tree_path\\s*;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(\"(\[-0-9.\]+)\"\\)"
    if {[regexp $pattern $liberty -> value]} {
        lappend insertion $value
    }
}
unset liberty
if {[llength $insertion] != 2} {
    fail "${name}_slow.lib gives no clock tree path of clk"
    set insertion {0 0}
}
set top_latency [expr {([lindex $insertion 0] + [lindex $insertion 1]) / 2}]
puts [format "readback: clock insertion in the model %.1f to %.1f ps at SS" {*}$insertion]

# TOP
read_verilog scripts/handoff_top.v
link_design handoff_top
set margin 24.0
initialize_floorplan -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
    -core_area [list 2.16 2.16 [expr {$width + 2 * $margin - 2.16}] [expr {$height + 2 * $margin - 2.16}]] \
    -site asap7sc7p5t
set block [ord::get_db_block]
set instance [$block findInst block]
$instance setOrigin [expr {round($margin * $dbu)}] [expr {round($margin * $dbu)}]
$instance setPlacementStatus FIRM

# Each flop and buffer stands beside the pin that it serves, outside the block.
proc place_beside {names pin side} {
    global master margin width dbu block
    set box [[$master findMTerm $pin] getBBox]
    set y [expr {round($margin * $dbu) + [$box yMin]}]
    set step [expr {round(3.0 * $dbu)}]
    set x [expr {$side eq "west" ? round(($margin - 6.0) * $dbu) : round(($margin + $width + 2.0) * $dbu)}]
    foreach name $names {
        set inst [$block findInst $name]
        $inst setOrigin $x $y
        $inst setPlacementStatus PLACED
        set x [expr {$side eq "west" ? $x - $step : $x + $step}]
    }
}
place_beside {fetch_valid_driver fetch_valid_flop} {fb_valid[0]} west
place_beside {fetch_ready_receiver fetch_ready_flop} fb_ready west
place_beside {l2_ready_driver l2_ready_flop} l2_req_ready east
place_beside {l2_valid_receiver l2_valid_flop} l2_req_valid east
source $platform/setRC.tcl
estimate_parasitics -placement

# CONSTRAINTS
create_clock -name core_clk -period $period [get_ports clk]
set_propagated_clock [get_clocks core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_clock_latency $top_latency [get_pins {fetch_valid_flop/CLK fetch_ready_flop/CLK l2_ready_flop/CLK l2_valid_flop/CLK}]

# PATHS
# A path that is not found, or whose slack is not a number, means the views cannot be timed together. The
# arrival at the block's pin is printed too, since the model has one clock-to-output delay for both checks.
set report_file $work/top_paths.rpt
file delete $report_file
foreach {label from to} {
    "into the west edge" fetch_valid_flop/CLK block/fb_valid[0]
    "into the east edge" l2_ready_flop/CLK block/l2_req_ready
    "out of the west edge" block/fb_ready fetch_ready_flop/D
    "out of the east edge" block/l2_req_valid l2_valid_flop/D
} {
    set through [expr {[string match block/* $to] ? $to : $from}]
    set figures {}
    foreach delay {max min} {
        set paths [find_timing_paths -path_delay $delay -through [get_pins $through] -group_path_count 1]
        if {![llength $paths]} {
            fail "$label: no $delay path through $through"
            continue
        }
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
            fail "$label: $delay slack through $through is '$slack'"
            continue
        }
        set arrival ""
        foreach point [get_property $path points] {
            if {[get_full_name [get_property $point pin]] eq $through} {
                set arrival [get_property $point arrival]
            }
        }
        if {$arrival eq ""} {
            fail "$label: the $delay path does not pass $through"
            continue
        }
        lappend figures $slack $arrival
        report_checks -path_delay $delay -through [get_pins $through] -fields {capacitance slew} -digits 1 >> $report_file
    }
    if {[llength $figures] == 4} {
        lassign $figures setup_slack setup_arrival hold_slack hold_arrival
        set slacks [format "setup slack %.1f ps, hold slack %.1f ps" $setup_slack $hold_slack]
        set arrivals [format "from %.1f (hold) to %.1f ps (setup)" $hold_arrival $setup_arrival]
        puts "readback: $label, $from to $to: $slacks; at $through $arrivals"
    }
}

if {$failures} {
    puts "readback: FAIL $failures faults"
    exit 1
}
puts "readback: done"
