# Usage: FLOW_BUILD=DIR HOLD_REPORT_STAGE=NAME openroad -no_init -exit scripts/hold_report.tcl, from the project root.
source flow/settings.tcl
set flow_corners {fast FF}
source flow/load.tcl
set ::clock_tree_built 1
set stage $::env(HOLD_REPORT_STAGE)
open_stage $stage
set block [ord::get_db_block]
set parasitics [stage_timing $stage]

# CLOCK SUBTREES
# A register's subtree is the clock gate above it, found by walking up through the tree's buffers and
# inverters, or "free" where the walk reaches the clock port.
proc subtree {inst} {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
        set iterm [lindex [lmap term [$inst getITerms] {
            expr {[$term isClocked] ? $term : [continue]}
        }] 0]
    }
    if {$iterm eq "" || [$iterm getNet] eq "NULL"} {
        return none
    }
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return free
        }
        set master [[$driver getInst] getMaster]
        if {[string match ICG* [$master getName]]} {
            return [string map {\\ {}} [[$driver getInst] getName]]
        }
        set input [lindex [lmap term [[$driver getInst] getITerms] {
            expr {[$term isInputSignal] && [$term getNet] ne "NULL" ? $term : [continue]}
        }] 0]
        set net [$input getNet]
    }
    error "hold report: clock walk from [$inst getName] did not end"
}

# HOLD BUFFERS
# The repair names its buffers holdN. Each is followed downstream through further hold buffers to the first
# pin that it serves, and is counted once, with that pin.
proc is_hold_buffer {inst} {
    return [regexp {^hold[0-9]+$} [$inst getName]]
}

set endpoints {}
set buffers 0
foreach inst [$block getInsts] {
    if {![is_hold_buffer $inst]} {
        continue
    }
    incr buffers
    set queue [list [[$inst findITerm Y] getNet]]
    set served {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[is_hold_buffer $load]} {
                lappend queue [[$load findITerm Y] getNet]
            } else {
                lappend served $iterm
            }
        }
    }
    if {[llength $served]} {
        set iterm [lindex $served 0]
        dict lappend endpoints "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [$inst getName]
    }
}
if {!$buffers} {
    error "hold report: no hold buffers in $stage"
}

# CLASSES
# A pin reached through a hold buffer is a shift path's end at SI, a functional end at any other pin of a
# register or SRAM, or a logic input, whose worst hold path gives the register that it ends at.
set classes {}
set pairs {}
set unmatched 0
dict for {pin_name holders} $endpoints {
    set pin [sta::find_pin $pin_name]
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [$inst getMaster]
    set paths [find_timing_paths -through $pin -path_delay min -group_path_count 1 -scene fast]
    if {![llength $paths]} {
        incr unmatched
        continue
    }
    set path [lindex $paths 0]
    set end_pin [get_property $path endpoint]
    set start_pin [get_property $path startpoint]
    set end_inst [sta::sta_to_db_inst [$end_pin instance]]
    set class functional
    if {[get_property $end_pin lib_pin_name] eq "SI"} {
        set class shift
    } elseif {[[$end_inst getMaster] isBlock]} {
        set class sram
    }
    set start [expr {[$start_pin is_top_level_port] ? "port" : [subtree [sta::sta_to_db_inst [$start_pin instance]]]}]
    set end [expr {[[$end_inst getMaster] isBlock] ? "sram" : [subtree $end_inst]}]
    set count [llength $holders]
    dict incr classes $class $count
    dict incr pairs "$class $start -> $end" $count
}

set report_file $::env(FLOW_BUILD)/reports/hold_$stage.rpt
set report [open $report_file w]
puts $report "hold buffers of stage $stage, parasitics from $parasitics, worst hold path at FF through each served pin"
puts $report [format "%d hold buffers serve %d pins; %d pins had no hold path" $buffers [dict size $endpoints] $unmatched]
puts $report ""
puts $report [format "%-12s %8s" class buffers]
dict for {class count} $classes {
    puts $report [format "%-12s %8d" $class $count]
}
puts $report ""
puts $report [format "%-72s %8s" "class and subtrees (launch -> capture)" buffers]
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $pairs] {
    puts $report [format "%-72s %8d" $key $count]
}
close $report
puts "hold report: $buffers hold buffers, [join [lmap {class count} $classes {format "%s %d" $class $count}] {, }]"
