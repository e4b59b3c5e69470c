# Usage: tclsh scripts/scan_shift.tcl NETLIST SCAN_CHAINS WORK_FOLDER, from the project root.
source [file dirname [info script]]/cell_models.tcl

proc verdict {passed detail} {
    puts "scan-shift: [expr {$passed ? {PASS} : {FAIL}}] $detail"
    exit [expr {$passed ? 0 : 1}]
}

set chain_count 8

if {[llength $argv] != 3} {
    verdict 0 "usage: scan_shift.tcl NETLIST SCAN_CHAINS WORK_FOLDER"
}
lassign $argv netlist chain_file work
foreach path [list $netlist $chain_file] {
    if {![file exists $path]} {
        verdict 0 "$path is missing"
    }
}
if {![info exists ::env(FLOW_HOME)]} {
    verdict 0 "FLOW_HOME is not set, so the cell models cannot be found"
}
file mkdir $work

# CHAIN LIST
# Lines are "chain position instance", with positions counted from scan_in.
set channel [open $chain_file]
set number 0
set listed [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set chains($chain) {}
}
while {[gets $channel line] >= 0} {
    incr number
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    if {![regexp {^(\d+) (\d+) (\S+)$} $line -> chain position name]} {
        verdict 0 "$chain_file line $number is not 'chain position instance': $line"
    }
    if {$chain >= $chain_count} {
        verdict 0 "$chain_file line $number names chain $chain of $chain_count"
    }
    if {$position != [llength $chains($chain)]} {
        verdict 0 "$chain_file line $number puts $name at position $position of chain $chain out of order"
    }
    if {[dict exists $listed $name]} {
        verdict 0 "$name is listed twice, at line [dict get $listed $name] and line $number of $chain_file"
    }
    dict set listed $name $number
    lappend chains($chain) $name
}
close $channel
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {![llength $chains($chain)]} {
        verdict 0 "$chain_file lists no flop for chain $chain"
    }
    lappend lengths [llength $chains($chain)]
}

# SCAN FLOPS OF THE NETLIST
# Every SDFH must be on exactly one listed chain, and every listed name must be an SDFH.
set channel [open $netlist]
set text [read $channel]
close $channel
set flops [dict create]
foreach {match name} [regexp -all -inline -line {^\s*SDFH\w+\s+\\?(\S+)\s*\(} $text] {
    dict set flops $name 1
}
unset text
set unlisted {}
dict for {name value} $flops {
    if {![dict exists $listed $name]} {
        lappend unlisted $name
    }
}
set missing {}
dict for {name value} $listed {
    if {![dict exists $flops $name]} {
        lappend missing $name
    }
}
set faults {}
if {[llength $unlisted]} {
    lappend faults "[llength $unlisted] of the [dict size $flops] scan flops of the netlist are on no chain, such as [lrange $unlisted 0 2]"
}
if {[llength $missing]} {
    lappend faults "[llength $missing] listed names are no scan flop of the netlist, such as [lrange $missing 0 2]"
}
if {[llength $faults]} {
    verdict 0 [join $faults {; }]
}

# GENERATED TESTBENCH PART
set channel [open $work/scan_chains.svh w]
puts $channel "localparam int LONGEST = [tcl::mathfunc::max {*}$lengths];"
puts $channel "function automatic void set_lengths();"
for {set chain 0} {$chain < $chain_count} {incr chain} {
    puts $channel "  chain_length\[$chain\] = [lindex $lengths $chain];"
}
puts $channel "endfunction"
puts $channel "task automatic probe_flops(int sample);"
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set position 0
    foreach name $chains($chain) {
        puts $channel "  check_flop($chain, $position, sample, dut.\\$name .QN, \"$name\");"
        incr position
    }
}
puts $channel "endtask"
close $channel

# COMPILE
if {[catch {write_cell_models $work/models} models]} {
    verdict 0 $models
}
set start [clock seconds]
set status [run_logged $work/compile.log 600 iverilog -g2012 -o $work/scan_shift.vvp -s scan_shift_tb -I $work \
    scripts/scan_shift_tb.sv {*}[glob tb/models/*.sv] $netlist {*}$models]
if {$status} {
    verdict 0 "iverilog stopped with status $status, see $work/compile.log"
}

# SIMULATE
set status [run_logged $work/simulate.log 900 vvp -n $work/scan_shift.vvp]
set seconds [expr {[clock seconds] - $start}]
set channel [open $work/simulate.log]
set lines [split [read $channel] \n]
close $channel
set result [lsearch -inline -regexp $lines {^scan-shift: (PASS|FAIL) }]
if {$status} {
    verdict 0 "vvp stopped with status $status after $seconds s, see $work/simulate.log"
}
if {$result eq ""} {
    verdict 0 "the simulation ended without a result, see $work/simulate.log"
}
set summary "$chain_count listed chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops\
    name each of the [dict size $flops] scan flops once"
verdict [string match "scan-shift: PASS *" $result] "$summary; [string range $result 17 end] ($seconds s, [file tail $netlist])"
