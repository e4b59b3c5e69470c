# ROUTING WINDOW OF AN ECO ROUND
# The detailed router lays again every net that has a global-route guide, over the whole die, even on a
# routed database: on the base, such a reroute for one upsized buffer ended its first pass with 401
# violations and took about 20 minutes a pass. A net without guides keeps its wires, which the router then
# treats as fixed shapes, so only the nets whose guides come near a touched instance keep their guides.
# Those nets are laid again, and the neighbours among them can give way where a resized cell's pins need
# room. Guides are binned on a grid, so the test costs one lookup for each bin that a guide covers.
#
# block       the database block
# inst_names  the instances that the round added, resized or moved
# margin_um   how far around each of them a guide keeps its net routable
# must_route  nets that keep their guides wherever they lie (the nets whose wires were destroyed)
# Returns the number of nets left with guides.
proc hold_distant_routes {block inst_names margin_um must_route} {
    set dbu [$block getDbUnitsPerMicron]
    set bin [expr {5 * $dbu}]
    set margin [expr {int($margin_um * $dbu)}]
    set window {}
    foreach name $inst_names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        set box [$inst getBBox]
        for {set x [expr {([$box xMin] - $margin) / $bin}]} {$x <= ([$box xMax] + $margin) / $bin} {incr x} {
            for {set y [expr {([$box yMin] - $margin) / $bin}]} {$y <= ([$box yMax] + $margin) / $bin} {incr y} {
                dict set window "$x,$y" 1
            }
        }
    }
    set kept 0
    set held 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set guides [$net getGuides]
        if {![llength $guides]} {
            continue
        }
        set near [dict exists $must_route [$net getName]]
        foreach guide $guides {
            if {$near} {
                break
            }
            set box [$guide getBox]
            for {set x [expr {[$box xMin] / $bin}]} {!$near && $x <= [$box xMax] / $bin} {incr x} {
                for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
                    if {[dict exists $window "$x,$y"]} {
                        set near 1
                        break
                    }
                }
            }
        }
        if {$near} {
            incr kept
        } else {
            $net clearGuides
            incr held
        }
    }
    puts "eco route: $kept nets within $margin_um um of [llength $inst_names] touched instances keep their guides,\
        $held nets keep their wires as fixed shapes"
    return $kept
}
