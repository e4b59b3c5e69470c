# CLOCK TREE WALK
# A walk runs from a clock net through the tree's buffers and ends at registers, SRAM pins and clock gates.
proc buffer_output {iterm} {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
        return NULL
    }
    return [[$inst findITerm Y] getNet]
}

proc walk_tree {root} {
    set nets {}
    set sinks {}
    set queue [list $root]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set child [buffer_output $iterm]
            set master [[$iterm getInst] getMaster]
            if {$child ne "NULL"} {
                lappend queue $child
            } elseif {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
                lappend sinks $iterm
            }
        }
    }
    return [list $nets $sinks]
}

# Late arrival of the rising edge in ps, which is the slow corner's in a session with both corners.
proc latency {iterm} {
    return [get_property [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

proc mean_latency {iterms} {
    if {![llength $iterms]} {
        error "mean_latency: no sinks"
    }
    set total 0.0
    foreach iterm $iterms {
        set total [expr {$total + [latency $iterm]}]
    }
    return [expr {$total / [llength $iterms]}]
}

proc location {iterm} {
    global dbu
    lassign [$iterm getAvgXY] found x y
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# TAPS
# Every pin of the free tree is a point where a branch can be hung, at its own arrival plus the Elmore delay
# of an M5 wire from there. The nets of the SRAM buffers and of the delay buffers are left out: each such
# buffer drives one branch and is sized for it, and a gate hung on an SRAM buffer in run p8 came out 131 ps
# late.
proc clock_taps {clock_net} {
    set taps {}
    foreach net [lindex [walk_tree $clock_net] 0] {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [regexp {^clock_(buffer|delay)_} [[$driver getInst] getName]]} {
            continue
        }
        foreach iterm [$net getITerms] {
            lappend taps [list {*}[location $iterm] [latency $iterm] $net]
        }
    }
    return $taps
}

# The nearest tap that reaches a pin at (x, y) no later than latest. A short wire loads the tree least, and a
# branch that comes out early is delayed by the balance rounds. Returns the net, the length in um and the
# arrival.
proc choose_tap {taps x y latest} {
    set wire_r [expr {[est::wire_clk_resistance [sta::cmd_scene]] * 1e-6}]
    set wire_c [expr {[est::wire_clk_capacitance [sta::cmd_scene]] * 1e-6}]
    set choice {}
    foreach tap $taps {
        lassign $tap tap_x tap_y arrival net
        set length [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
        set arrival [expr {$arrival + [sta::time_sta_ui [expr {0.5 * $wire_r * $wire_c * $length * $length}]]}]
        if {$arrival <= $latest && (![llength $choice] || $length < [lindex $choice 1])} {
            set choice [list $net $length $arrival]
        }
    }
    if {![llength $choice]} {
        error "no clock tap reaches ([format %.1f $x], [format %.1f $y]) by [format %.1f $latest] ps"
    }
    return $choice
}

# BRANCHES
# A branch is the clock input of a clock gate, an SRAM buffer or a leaf buffer of the free tree, with the
# registers or SRAM pins behind it.
proc clock_branches {clock_net} {
    set block [ord::get_db_block]
    lassign [walk_tree $clock_net] tree_nets registers
    set branches {}
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set gated [lindex [walk_tree [[$inst findITerm GCLK] getNet]] 1]
            if {[llength $gated]} {
                dict set branches [$inst findITerm CLK] $gated
                lappend registers {*}$gated
            }
        } elseif {[string match clock_buffer_* [$inst getName]]} {
            dict set branches [$inst findITerm A] [lindex [walk_tree [[$inst findITerm Y] getNet]] 1]
        }
    }
    foreach net $tree_nets {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set sinks {}
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} {
                lappend sinks $iterm
            }
        }
        if {[llength $sinks]} {
            dict set branches [[$driver getInst] findITerm A] $sinks
        }
    }
    set registers [lmap iterm $registers {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            continue
        }
        set iterm
    }]
    return [list $branches $registers]
}

proc unused_name {prefix} {
    set block [ord::get_db_block]
    set number 0
    while {[$block findInst $prefix$number] ne "NULL" || [$block findNet ${prefix}net_$number] ne "NULL"} {
        incr number
    }
    return $prefix$number
}

# SRAM branches are held the SRAM advance ahead of the registers' target.
proc branch_advance {input} {
    global sram_clock_advance
    if {[string match clock_buffer_* [[$input getInst] getName]]} {
        return $sram_clock_advance
    }
    return 0.0
}

proc insert_delay {input count} {
    global block db clock_delay_buffer
    set master [$db findMaster $clock_delay_buffer]
    lassign [[$input getInst] getLocation] x y
    for {set i 0} {$i < $count} {incr i} {
        set source [$input getNet]
        set name [unused_name clock_delay_]
        set buffer [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block [string map {clock_delay_ clock_delay_net_} $name]]
        $net setSigType CLOCK
        $input disconnect
        [$buffer findITerm A] connect $source
        [$buffer findITerm Y] connect $net
        $input connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
    }
}

# BALANCE
# The tree builder leaves the gated branches and the SRAM branches tens of ps apart. Hanging late branches on
# earlier taps loads the upper tree and makes the rest later, so branches are only delayed here, up to a
# target near the late end of the branches' means. A branch late by more than the late limit past that
# target is hung once on an earlier tap nearby. An early branch gets as many delay buffers ahead of its clock
# input as its offset holds whole steps, and at least one. The update script runs after each round's edits
# and must leave fresh parasitics.
proc balance_clock_branches {clock_net update} {
    global clock_balance_quantile clock_delay_step clock_branch_tolerance clock_late_limit clock_balance_rounds
    lassign [clock_branches $clock_net] branches registers
    set means {}
    dict for {input sinks} $branches {
        lappend means [expr {[mean_latency $sinks] + [branch_advance $input]}]
    }
    set means [lsort -real $means]
    set target [lindex $means [expr {int($clock_balance_quantile * ([llength $means] - 1))}]]
    set moved 0
    set delayed 0
    for {set round 0} {$round < $clock_balance_rounds} {incr round} {
        set late {}
        set early {}
        set spread {}
        dict for {input sinks} $branches {
            set offset [expr {[mean_latency $sinks] + [branch_advance $input] - $target}]
            lappend spread $offset
            if {$round == 0 && $offset > $clock_late_limit} {
                lappend late $input $offset
            } elseif {$offset < -$clock_branch_tolerance} {
                lappend early $input $offset
            }
        }
        set spread [lsort -real $spread]
        puts [format "clock balance: round %d, target %.1f ps, branches %+.1f to %+.1f ps, registers at %.1f ps, %d late and %d early of %d" \
            $round $target [lindex $spread 0] [lindex $spread end] [mean_latency $registers] \
            [expr {[llength $late] / 2}] [expr {[llength $early] / 2}] [dict size $branches]]
        if {![llength $late] && ![llength $early]} {
            break
        }

        set taps [clock_taps $clock_net]
        foreach {input offset} $late {
            lassign [location $input] x y
            set tap [lindex [choose_tap $taps $x $y [expr {[latency $input] - $offset}]] 0]
            if {$tap ne [$input getNet]} {
                $input disconnect
                $input connect $tap
                incr moved
            }
        }
        foreach {input offset} $early {
            set count [expr {max(1, int(-$offset / $clock_delay_step))}]
            insert_delay $input $count
            incr delayed $count
        }
        uplevel #0 $update
    }
    puts "clock balance: $moved branches hung on earlier taps, $delayed delay buffers"
}
