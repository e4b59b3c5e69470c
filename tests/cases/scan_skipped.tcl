# Deliberate test fault: the flop at position 100 of chain 3 takes its scan input from the one before
# its predecessor, so that predecessor drops out of the chain.
# Usage: tclsh tests/cases/scan_skipped.tcl NETLIST SCAN_CHAINS FAULTY_NETLIST
lassign $argv netlist chain_file faulty

set channel [open $chain_file]
while {[gets $channel line] >= 0} {
    if {[regexp {^3 (99|100) (\S+)$} $line -> position name]} {
        set flop($position) $name
    }
}
close $channel
if {![info exists flop(99)] || ![info exists flop(100)]} {
    error "$chain_file has no positions 99 and 100 on chain 3"
}

set channel [open $netlist]
set text [read $channel]
close $channel

# Each instance is written as its escaped name, a space and its pin list up to ");".
proc scan_input {text name} {
    set start [string first "\\$name " $text]
    if {$start < 0} {
        error "no instance $name"
    }
    set end [string first ");" $text $start]
    if {![regexp -indices -start $start {\.SI\((\\\S+ |[^)\s]+)\)} $text -> net] || [lindex $net 0] > $end} {
        error "$name has no SI pin"
    }
    return $net
}
lassign [scan_input $text $flop(99)] first last
set bypass [string range $text $first $last]
set text [string replace $text {*}[scan_input $text $flop(100)] $bypass]

set channel [open $faulty w]
puts -nonewline $channel $text
close $channel
puts "fault: $flop(100) takes its scan input from $bypass, so $flop(99) is out of chain 3"
