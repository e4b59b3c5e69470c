# Usage: tclsh scripts/handoff_check.tcl HANDOFF_FOLDER NAME WORK_FOLDER, from the project root.
proc verdict {passed detail} {
    puts "handoff-check: [expr {$passed ? {PASS} : {FAIL}}] $detail"
    exit [expr {$passed ? 0 : 1}]
}

if {[llength $argv] != 3} {
    verdict 0 "usage: handoff_check.tcl HANDOFF_FOLDER NAME WORK_FOLDER"
}
lassign $argv folder name work
if {![info exists ::env(FLOW_HOME)]} {
    verdict 0 "FLOW_HOME is not set, so the kit's views cannot be found"
}
if {![info exists ::env(PYTHON_EXE)]} {
    verdict 0 "PYTHON_EXE is not set, so the GDS cannot be read"
}
set python $::env(PYTHON_EXE)
file mkdir $work

# VIEWS
set views [list $name.gds $name.lef $name.v]
foreach corner {slow typical fast} {
    lappend views ${name}_$corner.lib ${name}_$corner.spef
}
foreach mode {func shift} {
    lappend views ${name}_$mode.sdc
}
foreach view $views {
    if {![file exists $folder/$view] || [file size $folder/$view] == 0} {
        verdict 0 "$folder/$view is missing or empty"
    }
}

# STANDALONE CONSTRAINTS
# A mode's SDC may name ports, pins, cells and library cells, and must hold every number itself. Names in
# braces are left out of the search for variables, since the synthesized flop names contain a dollar sign.
foreach mode {func shift} {
    set channel [open $folder/${name}_$mode.sdc]
    set lines [split [read $channel] \n]
    close $channel
    set number 0
    foreach line $lines {
        incr number
        set bare [regsub -all {\{[^{}]*\}} $line {}]
        if {[regexp {(^|[\s;\[])source\s} $line]} {
            verdict 0 "${name}_$mode.sdc line $number sources a file: $line"
        }
        if {[string match {*::env*} $line] || [string match {*env(*} $line] || [string first \$ $bare] >= 0} {
            verdict 0 "${name}_$mode.sdc line $number reads a variable: $line"
        }
        if {[regexp {(^|[\s\{\["])(/|~/|\.\.?/)\w} $line] || [regexp {\w\.(tcl|sdc|lib|lef|spef|odb|v|gz)\M} $bare]} {
            verdict 0 "${name}_$mode.sdc line $number names a file: $line"
        }
    }
}
set channel [open $folder/${name}_func.sdc]
set text [read $channel]
close $channel
if {![regexp -line {^create_clock -name (\S+) -period ([0-9.]+) \[get_ports \{clk\}\]} $text -> clock period]} {
    verdict 0 "${name}_func.sdc creates no clock on clk"
}
unset text

# SESSIONS
# Each session runs in a fresh OpenROAD, or KLayout's Python for the GDS, without the variables that the
# project's own SDCs read. A session passes when it ends with its done line and prints no error and no warning.
foreach variable {CORE_PERIOD_PS FLOW_FREE_SCAN_EN FLOW_BUILD} {
    unset -nocomplain ::env($variable)
}
set ::env(HANDOFF_FOLDER) $folder
set ::env(HANDOFF_NAME) $name
set ::env(HANDOFF_WORK) $work
set ::env(HANDOFF_PERIOD_PS) $period

proc run_session {label command prefix} {
    global work
    set log $work/$label.log
    catch {exec {*}$command >& $log}
    set channel [open $log]
    set lines [split [read $channel] \n]
    close $channel
    set faults {}
    set done 0
    foreach line $lines {
        set trouble [regexp {^(\[(ERROR|WARNING)|Error|Traceback|Segmentation|terminate)} $line]
        if {$trouble || [string match "$prefix: FAIL*" $line]} {
            lappend faults $line
        }
        if {[string match "$prefix: *" $line] && ![string match "$prefix: FAIL*" $line] && $line ne "$prefix: done"} {
            puts "handoff-check: $line"
        }
        if {$line eq "$prefix: done"} {
            set done 1
        }
    }
    if {[llength $faults]} {
        verdict 0 "$label: [join [lrange $faults 0 2] {; }] (see $log)"
    }
    if {!$done} {
        verdict 0 "$label stopped before its end: [lindex [lsearch -all -inline -not $lines {}] end] (see $log)"
    }
}

# The keep-out's corner comes from the LEF's size and the floorplan's margin.
source flow/settings.tcl
set channel [open $folder/$name.lef]
set text [read $channel]
close $channel
if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height]} {
    verdict 0 "$name.lef gives no SIZE"
}
set keepout_x [format %.3f [expr {$width - $core_margin - $keepout_size}]]
set keepout_y [format %.3f [expr {$height - $core_margin - $keepout_size}]]

set openroad {openroad -no_init -no_splash -exit -threads 1}
run_session top [list {*}$openroad scripts/handoff_top.tcl] readback
run_session gds [list $python scripts/handoff_gds.py $folder/$name.gds $keepout_x $keepout_y] gds
foreach mode {func shift} {
    set ::env(HANDOFF_MODE) $mode
    run_session sdc_$mode [list {*}$openroad scripts/handoff_sdc.tcl] sdc
}
verdict 1 [format "%s: views complete, LEF and Liberty timed in a top at SS (%s %.1f ps), GDS keep-out free, SDCs stand alone" \
    $name $clock $period]
