# Usage: tclsh tests/cases/handoff_broken.tcl HANDOFF_FOLDER NAME OUT_FOLDER pins|arcs|source|gds
# Writes a copy of the hand-off views with one of them broken. The other views are linked, not copied.
lassign $argv folder name out fault
set broken [dict get [list pins $name.lef arcs ${name}_slow.lib source ${name}_func.sdc gds $name.gds] $fault]
file delete -force $out
file mkdir $out
foreach path [glob $folder/*] {
    if {[file tail $path] ne $broken} {
        file link -symbolic $out/[file tail $path] [file normalize $path]
    }
}
if {$fault eq "gds"} {
    exec $::env(PYTHON_EXE) tests/cases/handoff_gds_wired.py $folder/$broken $out/$broken
    exit 0
}
set channel [open $folder/$broken]
set lines [split [read $channel] \n]
close $channel

set kept {}
set skip 0
switch $fault {
    pins {
        # Every pin of the east edge dropped from the LEF
        foreach line $lines {
            if {[regexp {^\s*PIN l2_} $line]} {
                set skip 1
            }
            if {!$skip} {
                lappend kept $line
            }
            if {$skip && [regexp {^\s*END l2_} $line]} {
                set skip 0
            }
        }
    }
    arcs {
        # The setup and hold arcs of l2_req_ready dropped from the SS model
        set in_pin 0
        set depth 0
        foreach line $lines {
            if {[regexp {^\s*pin\("l2_req_ready"\)} $line]} {
                set in_pin 1
            }
            if {$in_pin && !$skip && [regexp {^\s*timing\(\)} $line]} {
                set skip 1
                set depth 0
            }
            if {$skip} {
                incr depth [regexp -all {\{} $line]
                incr depth -[regexp -all {\}} $line]
                if {$depth == 0} {
                    set skip 0
                }
                continue
            }
            lappend kept $line
            if {$in_pin && [regexp {^\s*\}\s*$} $line]} {
                set in_pin 0
            }
        }
    }
    source {
        # The port budgets taken from a script again
        set kept [linsert $lines 3 "source port_budgets.tcl"]
    }
}
set channel [open $out/$broken w]
puts -nonewline $channel [join $kept \n]
close $channel
