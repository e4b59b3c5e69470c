source flow/settings.tcl
source flow/load.tcl

# UNMATCHED OBJECTS
# An object query in the SDC that finds nothing for any one of its patterns is an error here, not the
# timer's warning.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command ::flow_check_$command
    proc $command {args} [string map [list COMMAND $command] {
        set flags [lrange $args 0 end-1]
        if {"-quiet" ni $flags && "-of_objects" ni $flags && "-filter" ni $flags} {
            foreach pattern [lindex $args end] {
                if {![llength [::flow_check_COMMAND -quiet {*}$flags $pattern]]} {
                    error "constraint matches nothing: COMMAND $pattern"
                }
            }
        }
        return [::flow_check_COMMAND {*}$args]
    }]
}

set stage $::env(FLOW_CHECK_STAGE)
set failures {}
if {[catch {open_stage $stage} message]} {
    puts "flow check: $message"
    puts "FLOW CHECK FAIL"
    exit 1
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TIMING SETUP
# Scan enable stays free in the flow, so shift paths count as constrained here as they do in repair.
estimate_parasitics -placement
set setup_report $::env(FLOW_BUILD)/reports/check_setup_$stage.rpt
file mkdir [file dirname $setup_report]
check_setup -verbose > $setup_report
set file [open $setup_report]
set setup_lines [string trim [read $file]]
close $file
if {$setup_lines ne ""} {
    lappend failures "check_setup reports [llength [split $setup_lines \n]] lines, see $setup_report"
}

# MACROS
set core [$block getCoreArea]
set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$grid getGridPatternY 0] track_origin track_count track_pitch
set manufacturing_grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    lappend macros [list $name $box]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    if {[$box xMin] % $manufacturing_grid || [$box yMin] % $manufacturing_grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL"} {
            set pin_box [$iterm getBBox]
            if {(([$pin_box yMin] + [$pin_box yMax]) / 2 - $track_origin) % $track_pitch} {
                lappend failures "macro $name puts its pins off the M4 tracks"
            }
            break
        }
    }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
    lassign [lindex $macros $first] name box
    foreach other [lrange $macros [expr {$first + 1}] end] {
        lassign $other other_name other_box
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macros $name and $other_name overlap"
        }
    }
}
if {[llength $macros] != 20} {
    lappend failures "found [llength $macros] macros, expected 20"
}

# SUPPLIES
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
if {$unconnected} {
    lappend failures "$unconnected supply pins are on no net"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $::env(FLOW_BUILD)/reports/power_grid_$net.rpt} message]} {
        lappend failures "check_power_grid $net: $message"
    }
}

# PLACEMENT
if {[catch {check_placement -verbose -report_file_name $::env(FLOW_BUILD)/reports/placement_$stage.rpt} message]} {
    lappend failures "check_placement: $message"
}

foreach failure $failures {
    puts "flow check: $failure"
}
if {[llength $failures]} {
    puts "FLOW CHECK FAIL ($stage)"
    exit 1
}
puts "FLOW CHECK PASS ($stage)"
