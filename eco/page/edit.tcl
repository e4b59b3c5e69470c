# NETLIST EDITS OF THE LOGIC ECO
# The generated cone script calls these three commands. Each new cell drives a net of its own name. Every
# net that gains or loses a pin is kept in page_touched_nets, and every instance added in page_added.
set page_touched_nets {}
set page_added {}
set page_rewired {}

proc page_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "page eco: net $name is not in the database"
    }
    return $net
}

proc add_cell {name master_name} {
    global page_added page_touched_nets
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "page eco: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block $name]
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT"} {
            [$inst findITerm [$mterm getName]] connect $net
        }
    }
    lappend page_added $name
    dict set page_touched_nets $name 1
}

proc connect {inst_name pin net_name} {
    global page_touched_nets
    set inst [[ord::get_db_block] findInst $inst_name]
    [$inst findITerm $pin] connect [page_net $net_name]
    dict set page_touched_nets $net_name 1
}

# A register's D input leaves its old net, which the sweep may then free.
proc move_input {inst_name pin net_name} {
    global page_touched_nets page_rewired
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        error "page eco: register $inst_name is not in the database"
    }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [page_net $net_name]
    dict set page_touched_nets [$old getName] 1
    dict set page_touched_nets $net_name 1
    lappend page_rewired $inst_name
}

# SWEEP
# A logic cell whose outputs drive nothing is removed, and so, in turn, are the cells that fed only it.
# Registers, macros, clock gates, ties and the clock tree are never removed.
proc page_sweep {} {
    global page_touched_nets
    set block [ord::get_db_block]
    set removed {}
    set candidates [dict keys $page_touched_nets]
    while {[llength $candidates]} {
        set next {}
        foreach name $candidates {
            set net [$block findNet $name]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} {
                continue
            }
            set loads 0
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                } else {
                    incr loads
                }
            }
            if {$loads || $driver eq ""} {
                continue
            }
            set master [[$driver getMaster] getName]
            if {[$driver isBlock] || [regexp {^(SDF|DFF|ICG|TIE|DHL|DLL)} $master]} {
                continue
            }
            foreach iterm [$driver getITerms] {
                set input [$iterm getNet]
                if {$input ne "NULL" && [$iterm isInputSignal]} {
                    lappend next [$input getName]
                    dict set page_touched_nets [$input getName] 1
                }
            }
            lappend removed [$driver getName]
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
            dict unset page_touched_nets $name
        }
        set candidates [lsort -unique $next]
    }
    return $removed
}

# PLACEMENT OF NEW CELLS
# Each new cell starts at the mean location of the placed cells on its nets, cells that are new themselves
# left out, and is taken again until every new cell has a place; the legalizer then finds free sites.
proc page_place_new {} {
    global page_added
    set block [ord::get_db_block]
    set waiting $page_added
    while {[llength $waiting]} {
        set still {}
        foreach name $waiting {
            set inst [$block findInst $name]
            set x 0
            set y 0
            set count 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial]} {
                    continue
                }
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} {
                        continue
                    }
                    set box [$neighbour getBBox]
                    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
                    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
                    incr count
                }
            }
            if {!$count} {
                lappend still $name
                continue
            }
            $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
            $inst setPlacementStatus PLACED
        }
        if {[llength $still] == [llength $waiting]} {
            error "page eco: [llength $still] new cells have no placed neighbour"
        }
        set waiting $still
    }
}

# FROZEN CELLS
# Registers, clock gates, macros and the clock tree keep their masters in every repair of the revision.
proc is_frozen {inst} {
    if {[$inst isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [[$inst getMaster] getName]]} {
        return 1
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}
