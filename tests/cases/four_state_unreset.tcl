# Deliberate test fault: l2_req_valid comes from a register that no reset reaches.
# Usage: tclsh tests/cases/four_state_unreset.tcl NETLIST FAULTY_NETLIST
lassign $argv netlist faulty
set channel [open $netlist]
set text [read $channel]
close $channel

if {[regsub {\.Y\(l2_req_valid\)} $text {.Y(fault_valid_next)} text] != 1} {
    error "no single cell drives l2_req_valid in $netlist"
}
if {![regsub {(\nmodule bigfork_ipf\([^;]*\);)} $text "\\1\n  wire fault_valid_next;" text]} {
    error "no module bigfork_ipf in $netlist"
}
set register "  DFFHQNx1_ASAP7_75t_L fault_valid_register (.CLK(clk), .D(l2_req_valid), .QN(l2_req_valid));\n"
if {![regsub {\nendmodule\s*$} $text "\n${register}endmodule\n" text]} {
    error "no endmodule at the end of $netlist"
}

set channel [open $faulty w]
puts -nonewline $channel $text
close $channel
