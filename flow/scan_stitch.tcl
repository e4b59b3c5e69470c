source flow/settings.tcl
source flow/load.tcl
open_stage 3_2_resized

set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

# SCAN FLOPS BY PLACE
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
    }
}
set flop_count [llength $flops]
if {$flop_count < $scan_chains} {
    error "only $flop_count scan flops"
}

# CHAIN ORDER
# The core is cut into one strip per chain from west to east, with equal flop counts, in the order of the
# scan pins on the south edge. Each chain runs north through the west half of its strip and back south
# through the east half, so it starts and ends next to its own pins.
set flops [lsort -integer -index 0 $flops]
set chain_flops {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $flop_count / $scan_chains}]
    set last [expr {($chain + 1) * $flop_count / $scan_chains - 1}]
    set strip [lrange $flops $first $last]
    set half [expr {[llength $strip] / 2}]
    set north [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
    lappend chain_flops [concat $north $south]
}

# PORT ENDS
# Each scan input gets its own buffer beside the first flop of its chain. At a scan output, the RTL's
# tie-off is found behind any buffers and the chain takes its place, so the port keeps a buffer as driver.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc chain_input {chain first_flop} {
    global block buffer_master
    set port [$block findBTerm "scan_in\[$chain\]"]
    set port_net [$port getNet]
    if {$port_net eq "NULL" || $port_net eq ""} {
        set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $port connect $port_net
    }
    set loads [$port_net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set buffer [[lindex $loads 0] getInst]
        return [[$buffer findITerm Y] getNet]
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
    set buffered [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $buffered
    lassign [$first_flop getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffered
}

proc chain_output {chain tail_net} {
    global block buffer_master
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver [net_driver $port_net]
    while {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        set source [net_driver [$input getNet]]
        if {$source eq "" || [string match TIE* [[[$source getInst] getMaster] getName]]} {
            set tie_net [$input getNet]
            $input disconnect
            $input connect $tail_net
            remove_idle_tie $tie_net
            return
        }
        set driver $source
    }
    if {$driver eq "" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
        error "scan_out\[$chain\] is driven by neither a tie-off nor a buffer of one"
    }
    set tie [$driver getInst]
    set box [$tie getBBox]
    odb::dbInst_destroy $tie
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $tail_net
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
}

proc remove_idle_tie {net} {
    set driver [net_driver $net]
    if {[llength [$net getITerms]] == 1 && $driver ne ""} {
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $net
    }
}

# STITCH
set chain_file [open $::env(FLOW_BUILD)/scan_chains.txt w]
puts $chain_file "# chain position instance (every SDFH inverts from SI to QN)"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set previous [chain_input $chain [lindex [lindex $chain_flops $chain] 0 2]]
    set position 0
    foreach entry [lindex $chain_flops $chain] {
        set inst [lindex $entry 2]
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL" || $previous eq ""} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
            $output connect $previous
        }
        puts $chain_file "$chain $position [string map {\\ {}} [$inst getName]]"
        incr position
    }
    chain_output $chain $previous
    puts "scan: chain $chain holds $position flops"
}
close $chain_file
global_connect

write_db $::env(FLOW_BUILD)/3_3_stitched.odb
