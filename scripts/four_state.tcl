# Usage: tclsh scripts/four_state.tcl NETLIST WORK_FOLDER, from the project root.
source [file dirname [info script]]/cell_models.tcl

proc verdict {passed detail} {
    puts "four-state: [expr {$passed ? {PASS} : {FAIL}}] $detail"
    exit [expr {$passed ? 0 : 1}]
}

lassign $argv netlist work
if {[llength $argv] != 2} {
    verdict 0 "usage: four_state.tcl NETLIST WORK_FOLDER"
}
if {![file exists $netlist]} {
    verdict 0 "$netlist is missing"
}
if {![info exists ::env(FLOW_HOME)]} {
    verdict 0 "FLOW_HOME is not set, so the cell models cannot be found"
}
file mkdir $work

# COMPILE
if {[catch {write_cell_models $work/models} models]} {
    verdict 0 $models
}
set start [clock seconds]
set status [run_logged $work/compile.log 600 iverilog -g2012 -o $work/four_state.vvp -s four_state_tb \
    scripts/four_state_tb.sv {*}[glob tb/models/*.sv] $netlist {*}$models]
if {$status} {
    verdict 0 "iverilog stopped with status $status, see $work/compile.log"
}

# SIMULATE
set status [run_logged $work/simulate.log 900 vvp -n $work/four_state.vvp]
set seconds [expr {[clock seconds] - $start}]
set channel [open $work/simulate.log]
set lines [split [read $channel] \n]
close $channel
set result [lsearch -inline -regexp $lines {^four-state: (PASS|FAIL) }]
if {$status} {
    verdict 0 "vvp stopped with status $status after $seconds s, see $work/simulate.log"
}
if {$result eq ""} {
    verdict 0 "the simulation ended without a result, see $work/simulate.log"
}
verdict [string match "four-state: PASS *" $result] "[string range $result 17 end] ($seconds s, [file tail $netlist])"
