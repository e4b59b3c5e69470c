# Usage: openroad -db PLACED.odb -exit scripts/check_floorplan.tcl, from the project root.

# TARGETS
set target_utilization 0.52
# The core height moves in 2.16 um steps and the width in 0.054 um sites, which shifts the starting
# utilization by less than 0.3 points at this size, so half a point is allowed.
set utilization_tolerance 0.005
# Placement adds port, tie and repair buffers after the floorplan is sized.
set placed_growth_max 0.05
set target_aspect 2.0
set aspect_tolerance 0.1
set keepout_size 30.0
set keepout_layers {M1 M2 M3 M4 M5 M6 M7}
set bank_channel_min 14.0
set chain_count 8
set lowest_signal_layer M2
set highest_signal_layer M7
set tap_reach 30.0

set failures 0
proc verdict {name passed detail} {
    global failures
    if {$passed} {
        puts "check floorplan: PASS $name: $detail"
    } else {
        puts "check floorplan: FAIL $name: $detail"
        incr failures
    }
}

proc listing {faults} {
    if {![llength $faults]} {
        return ""
    }
    return "; [llength $faults] faults: [join [lrange $faults 0 4] {; }]"
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]

# FLOW SETTINGS
interp create settings
settings eval {source flow/settings.tcl}
foreach name {utilization aspect_ratio keepout_size scan_chains min_routing_layer max_routing_layer} {
    set flow($name) [settings eval [list set $name]]
}
verdict settings [expr {$flow(utilization) == $target_utilization && $flow(aspect_ratio) == $target_aspect &&
    $flow(keepout_size) == $keepout_size && $flow(scan_chains) == $chain_count &&
    $flow(min_routing_layer) eq $lowest_signal_layer && $flow(max_routing_layer) eq $highest_signal_layer}] \
    "utilization $flow(utilization), aspect $flow(aspect_ratio), keep-out $flow(keepout_size) um,\
    $flow(scan_chains) chains, layers $flow(min_routing_layer) to $flow(max_routing_layer)"

# UTILIZATION
set property [odb::dbDoubleProperty_find $block synthesis_area_um2]
if {$property eq "NULL" || $property eq ""} {
    verdict utilization 0 "the floorplan recorded no synthesis area"
} else {
    set start [expr {[$property getValue] / ($core_width * $core_height)}]
    verdict start_utilization [expr {abs($start - $target_utilization) <= $utilization_tolerance}] \
        [format "%.2f%% of a %.1f um2 core" [expr {100 * $start}] [expr {$core_width * $core_height}]]
    set placed_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set placed_area [expr {$placed_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set placed [expr {$placed_area / ($core_width * $core_height)}]
    verdict placed_utilization [expr {$placed >= $start && $placed <= $start + $placed_growth_max}] \
        [format "%.2f%% with taps, ties and buffers" [expr {100 * $placed}]]
}

# OUTLINE
set aspect [expr {$core_height / $core_width}]
verdict outline [expr {abs($aspect - $target_aspect) <= $aspect_tolerance * $target_aspect}] \
    [format "core %.3f um wide, %.3f um tall, height over width %.2f" $core_width $core_height $aspect]

# NORTHEAST KEEP-OUT
set keepout_x0 [expr {[$core xMax] - round($keepout_size * $dbu)}]
set keepout_y0 [expr {[$core yMax] - round($keepout_size * $dbu)}]
set keepout_x1 [$core xMax]
set keepout_y1 [$core yMax]
proc covers_keepout {box} {
    global keepout_x0 keepout_y0 keepout_x1 keepout_y1
    return [expr {[$box xMin] <= $keepout_x0 && [$box yMin] <= $keepout_y0 && [$box xMax] >= $keepout_x1 && [$box yMax] >= $keepout_y1}]
}
proc meets_keepout {box} {
    global keepout_x0 keepout_y0 keepout_x1 keepout_y1
    return [expr {[$box xMin] < $keepout_x1 && [$box xMax] > $keepout_x0 && [$box yMin] < $keepout_y1 && [$box yMax] > $keepout_y0}]
}
set hard_blockage 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [covers_keepout [$blockage getBBox]]} {
        set hard_blockage 1
    }
}
set blocked_layers {}
foreach obstruction [$block getObstructions] {
    if {[covers_keepout [$obstruction getBBox]]} {
        lappend blocked_layers [[[$obstruction getBBox] getTechLayer] getName]
    }
}
set missing_layers {}
foreach layer $keepout_layers {
    if {$layer ni $blocked_layers} {
        lappend missing_layers $layer
    }
}
set intruders {}
foreach inst [$block getInsts] {
    if {[meets_keepout [$inst getBBox]]} {
        lappend intruders [$inst getName]
    }
}
# The corner from the keep-out to the die edge stays free of pins, rails, straps, vias and routed wires.
proc in_corner {box} {
    global keepout_x0 keepout_y0
    return [expr {[$box xMax] > $keepout_x0 && [$box yMax] > $keepout_y0}]
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[in_corner $box]} {
                lappend intruders "pin [$bterm getName]"
            }
        }
    }
}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    set wired 0
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set wired [expr {$wired || [in_corner $sbox]}]
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $shape]} {
                set wired [expr {$wired || [in_corner [$shape cget -shape]]}]
            }
        }
    }
    if {$wired} {
        lappend intruders "wire of [$net getName]"
    }
}
set keepout_faults {}
if {!$hard_blockage} {
    lappend keepout_faults "no hard placement blockage"
}
if {[llength $missing_layers]} {
    lappend keepout_faults "no routing blockage on $missing_layers"
}
foreach name [lsort -unique $intruders] {
    lappend keepout_faults "$name inside"
}
verdict keepout [expr {![llength $keepout_faults]}] \
    "[format %.0f $keepout_size] um square, placement and $keepout_layers blocked, no pin or wire up to the die corner[listing $keepout_faults]"

# MACROS
# A west column is mirrored, so its pins face the channel; an east column is not.
set clusters [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {[regexp {u_bank_([0-3])\M} $name -> bank]} {
        dict lappend clusters "bank $bank" $inst
    } elseif {[regexp {u_record_[0-3]\M} $name]} {
        dict lappend clusters records $inst
    } else {
        verdict macros 0 "$name belongs to no bank or record cluster"
    }
}
set misplaced {}
dict for {cluster insts} $clusters {
    set x0 [$core xMax]
    set x1 [$core xMin]
    set y0 [$core yMax]
    set y1 [$core yMin]
    foreach inst $insts {
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    set middle [expr {($x0 + $x1) / 2}]
    set west_edge $x0
    set east_edge $x1
    foreach inst $insts {
        set box [$inst getBBox]
        if {[$box xMax] <= $middle} {
            set expected MY
            set west_edge [expr {max($west_edge, [$box xMax])}]
        } else {
            set expected R0
            set east_edge [expr {min($east_edge, [$box xMin])}]
        }
        if {[$inst getOrient] ne $expected} {
            lappend misplaced "[$inst getName] is [$inst getOrient], not $expected"
        }
    }
    set channel [microns [expr {$east_edge - $west_edge}]]
    switch -glob $cluster {
        "bank 0" - "bank 1" { set edges [expr {$y1 == [$core yMax]}] }
        "bank 2" - "bank 3" { set edges [expr {$y0 == [$core yMin]}] }
        records             { set edges [expr {$y0 == [$core yMin] && $x1 == [$core xMax]}] }
    }
    if {!$edges} {
        lappend misplaced "$cluster is off its core edge"
    }
    if {[string match bank* $cluster] && $channel < $bank_channel_min} {
        lappend misplaced [format "%s has a %.2f um channel" $cluster $channel]
    }
    if {[llength $insts] != 4} {
        lappend misplaced "$cluster has [llength $insts] macros"
    }
}
verdict macros [expr {[dict size $clusters] == 5 && ![llength $misplaced]}] \
    "[dict size $clusters] clusters of four[listing $misplaced]"

# PINS
# West and east pins must lie in the band between the north and south banks, the clock at mid-height.
set band_low [$core yMin]
set band_high [$core yMax]
foreach cluster {"bank 2" "bank 3"} {
    foreach inst [expr {[dict exists $clusters $cluster] ? [dict get $clusters $cluster] : {}}] {
        set band_low [expr {max($band_low, [[$inst getBBox] yMax])}]
    }
}
foreach cluster {"bank 0" "bank 1"} {
    foreach inst [expr {[dict exists $clusters $cluster] ? [dict get $clusters $cluster] : {}}] {
        set band_high [expr {min($band_high, [[$inst getBBox] yMin])}]
    }
}
set wrong_pins {}
set pin_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    switch -glob $name {
        clk - rst_n - fb_* - ic_* { set side west;  set layers {M4 M6} }
        l2_*                      { set side east;  set layers {M4 M6} }
        scan_*                    { set side south; set layers {M5 M7} }
        default                   { set side none;  set layers {} }
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1} {
        lappend wrong_pins "$name has [llength $bpins] pins"
        continue
    }
    set box [[lindex $bpins 0] getBBox]
    set layer [[[lindex [[lindex $bpins 0] getBoxes] 0] getTechLayer] getName]
    if {[$box xMin] == [$die xMin]} {
        set found west
    } elseif {[$box xMax] == [$die xMax]} {
        set found east
    } elseif {[$box yMin] == [$die yMin]} {
        set found south
    } elseif {[$box yMax] == [$die yMax]} {
        set found north
    } else {
        set found inside
    }
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$found ne $side || $layer ni $layers} {
        lappend wrong_pins "$name is on the $found edge on $layer"
    } elseif {$side in {west east} && ($middle < $band_low || $middle > $band_high)} {
        lappend wrong_pins "$name is outside the central band"
    }
    if {$name eq "clk" && abs($middle - ([$core yMin] + [$core yMax]) / 2) > $dbu} {
        lappend wrong_pins [format "clk is %.2f um off mid-height" [microns [expr {$middle - ([$core yMin] + [$core yMax]) / 2}]]]
    }
    incr pin_count
}
verdict pins [expr {![llength $wrong_pins]}] \
    "$pin_count signal ports[listing $wrong_pins]"

# SCAN CHAINS
# Each chain is traced from scan_in through buffers to an SI pin, from that flop's QN to the next SI,
# and finally to its own scan_out.
proc chain_successors {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}
proc trace_chain {chain} {
    global block
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    set steps 0
    while {[incr steps] < 100000} {
        set next ""
        foreach iterm [chain_successors $net] {
            set inst [$iterm getInst]
            set mterm [[$iterm getMTerm] getName]
            if {$mterm eq "SI"} {
                set next [list flop $inst]
                break
            }
            if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] && $next eq ""} {
                set next [list buffer $inst]
            }
        }
        if {$next eq ""} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] eq "scan_out\[$chain\]"} {
                    return $flops
                }
            }
            error "chain $chain stops at net [$net getName]"
        }
        lassign $next kind inst
        if {$kind eq "flop"} {
            lappend flops [$inst getName]
            set net [[$inst findITerm QN] getNet]
        } else {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} {
                    set net [$iterm getNet]
                }
            }
        }
        if {$net eq "NULL" || $net eq ""} {
            error "chain $chain stops at [$inst getName]"
        }
    }
    error "chain $chain does not end"
}
set chained [dict create]
set chain_faults {}
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {[$block findBTerm "scan_in\[$chain\]"] eq "NULL" || [catch {trace_chain $chain} flops]} {
        lappend chain_faults [expr {[info exists flops] ? $flops : "scan_in\[$chain\] is missing"}]
        continue
    }
    lappend lengths [llength $flops]
    foreach name $flops {
        dict incr chained $name
        if {[string match *u_reset_sync* $name]} {
            lappend chain_faults "chain $chain holds $name"
        }
    }
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
        if {![dict exists $chained [$inst getName]]} {
            lappend chain_faults "[$inst getName] is in no chain"
        } elseif {[dict get $chained [$inst getName]] != 1} {
            lappend chain_faults "[$inst getName] is chained twice"
        }
    }
}
verdict scan_chains [expr {[llength $lengths] == $chain_count && ![llength $chain_faults]}] \
    "[llength $lengths] complete chains of {$lengths} flops, $scan_flops scan flops[listing $chain_faults]"

# ROUTING LAYERS
set lowest [[$tech findLayer $lowest_signal_layer] getRoutingLevel]
set highest [[$tech findLayer $highest_signal_layer] getRoutingLevel]
set high_pins 0
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $highest} {
                incr high_pins
            }
        }
    }
}
verdict routing_layers [expr {[$block getMinRoutingLayer] == $lowest && [$block getMaxRoutingLayer] == $highest && !$high_pins}] \
    "signal levels [$block getMinRoutingLayer] to [$block getMaxRoutingLayer], $high_pins pins above $highest_signal_layer"

# TAPS
# A tap serves the wells of its own row and, across the row boundary, the facing well of the next row.
set taps [dict create]
foreach inst [$block getInsts] {
    if {[string match TAPCELL* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        dict lappend taps [$box yMin] [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
}
dict for {row positions} $taps {
    dict set taps $row [lsort -real $positions]
}
proc nearest_tap {row x} {
    global taps
    if {![dict exists $taps $row]} {
        return 1e9
    }
    set positions [dict get $taps $row]
    set index [lsearch -sorted -real -bisect $positions $x]
    set best 1e9
    foreach candidate [list $index [expr {$index + 1}]] {
        if {$candidate >= 0 && $candidate < [llength $positions]} {
            set best [expr {min($best, abs([lindex $positions $candidate] - $x))}]
        }
    }
    return $best
}
set far 0
set worst 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set own [nearest_tap [$box yMin] $x]
    set below [nearest_tap [expr {[$box yMin] - [$box getDY]}] $x]
    set above [nearest_tap [$box yMax] $x]
    set reach [expr {max(min($own, $below), min($own, $above))}]
    set worst [expr {max($worst, $reach)}]
    if {$reach > $tap_reach} {
        incr far
    }
}
verdict taps [expr {$far == 0}] [format "%d cells beyond %.0f um of a tap on either well, farthest %.1f um" $far $tap_reach $worst]

# VERDICT
if {$failures} {
    puts "CHECK FLOORPLAN FAIL ($failures checks)"
    exit 1
}
puts "CHECK FLOORPLAN PASS"
