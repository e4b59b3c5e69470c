# SCAN ORDER BY CLOCK LEAF
# The chains are stitched by place before the tree exists, so neighbours on a chain sat on different leaves
# and gates, and nine in ten hold buffers of run p7 served shift paths. Each chain keeps its flops and is
# stitched again so that the flops of one leaf follow each other. The leaves follow the chain's old course,
# north through the west half of its strip and back south through the east half. The first and last flops
# are port registers, so each chain starts and ends on the leaf nearest the registers' mean latency among
# the leaves of its first and last quarter.
proc si_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc chain_flops {chain} {
    global block
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    set flops {}
    while {1} {
        set loads [si_loads $net]
        if {[llength $loads] == 0} {
            break
        }
        if {[llength $loads] > 1} {
            error "scan order: net [$net getName] of chain $chain reaches [llength $loads] SI pins"
        }
        set inst [[lindex $loads 0] getInst]
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            error "scan order: [$inst getName] of chain $chain has no QN net"
        }
    }
    return $flops
}

# The input that the chain's last flop drives towards scan_out, behind any buffers at the port.
proc chain_output_input {chain tail} {
    global block
    set tail_net [[$tail findITerm QN] getNet]
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set input [[$driver getInst] findITerm A]
        if {[$input getNet] eq $tail_net} {
            return $input
        }
        set net [$input getNet]
    }
    error "scan order: scan_out\[$chain\] is not driven through buffers by [$tail getName]"
}

proc leaf_group_order {groups} {
    set xs [lsort -real [lmap {leaf group} $groups {dict get $group x}]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set west {}
    set east {}
    dict for {leaf group} $groups {
        if {[dict get $group x] < $middle} {
            lappend west [list $leaf [dict get $group y]]
        } else {
            lappend east [list $leaf [dict get $group y]]
        }
    }
    return [concat [lmap entry [lsort -real -index 1 $west] {lindex $entry 0}] \
        [lmap entry [lsort -real -decreasing -index 1 $east] {lindex $entry 0}]]
}

proc reorder_scan_chains {register_mean chain_file} {
    global block scan_chains
    set out [open $chain_file w]
    puts $out "# chain position instance (every SDFH inverts from SI to QN), ordered by clock leaf after the tree"
    set links 0
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set flops [chain_flops $chain]
        set first_input [[[lindex $flops 0] findITerm SI] getNet]
        set output_input [chain_output_input $chain [lindex $flops end]]

        # Leaves with their flops, centre and mean latency
        set groups {}
        foreach inst $flops {
            set clock [$inst findITerm CLK]
            set leaf [[$clock getNet] getName]
            lassign [location $clock] x y
            dict lappend members $leaf $inst
            dict set groups $leaf x [expr {[dict exists $groups $leaf x] ? [dict get $groups $leaf x] + $x : $x}]
            dict set groups $leaf y [expr {[dict exists $groups $leaf y] ? [dict get $groups $leaf y] + $y : $y}]
            dict set groups $leaf latency \
                [expr {([dict exists $groups $leaf latency] ? [dict get $groups $leaf latency] : 0.0) + [latency $clock]}]
        }
        dict for {leaf group} $groups {
            set count [llength [dict get $members $leaf]]
            foreach key {x y latency} {
                dict set groups $leaf $key [expr {[dict get $group $key] / $count}]
            }
        }
        set order [leaf_group_order $groups]

        # Port registers at both ends
        set quarter [expr {max(1, [llength $order] / 4)}]
        set ends {}
        foreach candidates [list [lrange $order 0 [expr {$quarter - 1}]] [lrange $order end-[expr {$quarter - 1}] end]] {
            set best ""
            foreach leaf $candidates {
                set offset [expr {abs([dict get $groups $leaf latency] - $register_mean)}]
                if {$leaf ni $ends && ($best eq "" || $offset < $best_offset)} {
                    set best $leaf
                    set best_offset $offset
                }
            }
            lappend ends $best
        }
        lassign $ends head tail
        set order [concat [list $head] [lmap leaf $order {expr {$leaf in $ends ? [continue] : $leaf}}] [list $tail]]

        # Stitch
        foreach inst $flops {
            [$inst findITerm SI] disconnect
        }
        $output_input disconnect
        set previous $first_input
        set position 0
        set last_leaf ""
        foreach leaf $order {
            foreach inst [dict get $members $leaf] {
                [$inst findITerm SI] connect $previous
                set previous [[$inst findITerm QN] getNet]
                puts $out "$chain $position [string map {\\ {}} [$inst getName]]"
                incr position
            }
            if {$last_leaf ne ""} {
                incr links
            }
            set last_leaf $leaf
        }
        $output_input connect $previous
        unset members
        puts [format "scan order: chain %d, %d flops on %d leaves, ends at %+.1f and %+.1f ps from the registers' mean" \
            $chain $position [llength $order] [expr {[dict get $groups $head latency] - $register_mean}] \
            [expr {[dict get $groups $tail latency] - $register_mean}]]
    }
    close $out
    puts "scan order: $links links between leaves"
}
