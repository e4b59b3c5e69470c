source flow/settings.tcl
set flow_corners {slow SS fast FF}
source flow/load.tcl
open_stage 3_4_placed

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]

# SRAM CLOCK PINS
# The tree builder would give the 24 SRAM clock pins a macro tree of their own, clocked well apart from the
# registers. They leave the clock net here and hang on the register tree once it is built.
set sram_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend sram_pins $iterm
    }
}
foreach iterm $sram_pins {
    $iterm disconnect
}
puts "cts: [llength $sram_pins] SRAM clock pins held off the tree"

# CLOCK TREE
estimate_parasitics -placement
clock_tree_synthesis \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffer \
    -sink_clustering_enable \
    -dont_use_dummy_load \
    -repair_clock_nets

# FREE-RUNNING TREE
source flow/clock_balance.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set free_registers [lindex [walk_tree $clock_net] 1]
set target [mean_latency $free_registers]
puts [format "cts: %d free registers at %.1f ps at the slow corner" [llength $free_registers] $target]

# SRAM LEAF BUFFERS
# An SRAM clock pin loads 25 fF, as much as 40 register clock pins, so each gets a buffer of its own beside it.
# The buffer hangs on the nearest tap that reaches it the SRAM advance ahead of the free registers, counting
# its own delay, and the balance rounds delay it from there. Every SRAM input needs 50 ps of hold, so the
# early clock saves hold buffers on about 1,760 inputs, and the read paths out of the SRAMs gain the same time.
set taps [clock_taps $clock_net]
set sram_buffer_master [$db findMaster $sram_clock_buffer]
foreach iterm $sram_pins {
    lassign [location $iterm] x y
    set latest [expr {$target - $sram_clock_advance - $sram_buffer_delay}]
    lassign [choose_tap $taps $x $y $latest] tap length arrival
    set name [string map {\\ {} [ _ ] _ . _} [[$iterm getInst] getName]]_[[$iterm getMTerm] getName]
    set buffer [odb::dbInst_create $block $sram_buffer_master clock_buffer_$name]
    set leaf [odb::dbNet_create $block clock_$name]
    $leaf setSigType CLOCK
    $iterm disconnect
    [$buffer findITerm A] connect $tap
    [$buffer findITerm Y] connect $leaf
    $iterm connect $leaf
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s on %s, %.1f um away, expected at %.1f ps" $name [$tap getName] $length \
        [expr {$arrival + $sram_buffer_delay}]]
}
detailed_placement
estimate_parasitics -placement

# LONG CLOCK WIRES
# A few sinks lie far from their leaf buffer (a filter entry's valid bit sat 110 um from the rest of its
# entry), and the SRAM buffers may hang on distant taps. Repeaters on those wires keep the clock-pin slew
# near 50 ps at the typical corner, and the balance rounds absorb their delay.
repair_clock_nets -max_wire_length $clock_max_wire
detailed_placement
estimate_parasitics -placement

# BRANCH BALANCE
balance_clock_branches $clock_net {
    detailed_placement
    estimate_parasitics -placement
}

# SCAN ORDER
source flow/scan_order.tcl
reorder_scan_chains [mean_latency [lindex [clock_branches $clock_net] 1]] $::env(FLOW_BUILD)/scan_chains.txt
estimate_parasitics -placement

# PORT BUDGETS AFTER THE TREE
# The SDC is read again with the tree in place, so the port delays count from the registers' mean arrival.
set ::clock_tree_built 1
read_sdc constraints/bigfork_ipf_func.sdc
estimate_parasitics -placement

# TIMING REPAIR
# Setup is repaired in functional mode, with the scan enable held at 0 as sign-off holds it there. Left free,
# it makes the SE pin of every scan flop an endpoint at the functional period, which no mode has, since shift
# runs at 10 ns. Hold is repaired with the enable free, so the shift paths get their buffers as well.
# Setup is repaired with a margin here, since the global-route estimates read worse than the placement ones
# and repair on them is slow.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $cts_setup_margin -verbose
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
check_placement -verbose
report_design_area

write_db $::env(FLOW_BUILD)/4_1_cts.odb
