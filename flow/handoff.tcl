source flow/settings.tcl
set view $::env(HANDOFF_VIEW)
set name [expr {[info exists ::env(HANDOFF_NAME)] ? $::env(HANDOFF_NAME) : "bigfork_ipf"}]
set corner_process {slow SS fast FF typical TT}
set mode_constraints {func constraints/bigfork_ipf_func.sdc shift constraints/bigfork_ipf_shift.sdc}
if {$view ne "abstract" && ![dict exists $corner_process $view] && ![dict exists $mode_constraints $view]} {
    error "HANDOFF_VIEW is $view, not abstract, a corner or a mode ([dict keys $corner_process] [dict keys $mode_constraints])"
}

# A timing view loads its own corner alone. With several corners loaded, the fast view took the slow
# corner's clock-to-output. A mode's constraints are resolved with every corner loaded, so that the port
# delays count from the register nearest the mean clock arrival at all of them.
if {[dict exists $corner_process $view]} {
    set flow_corners [list $view [dict get $corner_process $view]]
} elseif {$view ne "abstract"} {
    set flow_corners $corner_process
}
source flow/load.tcl
set ::clock_tree_built 1
read_db $::env(FLOW_BUILD)/6_final.odb
set handoff $::env(FLOW_BUILD)/handoff
file mkdir $handoff

# The 1.0 GHz revision may hold SLVT cells, whose views are read once their LEF is in the database.
if {[[ord::get_db] findLib asap7sc7p5t_28_SL_1x_220121a] ne "NULL"} {
    foreach {corner process} $flow_corners {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            set pattern $platform_dir/lib/NLDM/asap7sc7p5t_${group}_SLVT_${process}_nldm_2*.lib*
            read_liberty -corner $corner [lindex [lsort [glob $pattern]] 0]
        }
    }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set keepout_x0 [expr {double([$core xMax] - [$die xMin]) / $dbu - $keepout_size}]
set keepout_y0 [expr {double([$core yMax] - [$die yMin]) / $dbu - $keepout_size}]

# ABSTRACT
# Every occupied layer is covered whole, then the keep-out and the margin beyond it to the die corner are
# cut out of each obstruction, so the integrator can place and wire the monitors there on any layer.
proc clip_rect {x0 y0 x1 y1} {
    global keepout_x0 keepout_y0
    if {$x1 <= $keepout_x0 || $y1 <= $keepout_y0} {
        return [list [list $x0 $y0 $x1 $y1]]
    }
    set parts {}
    if {$y0 < $keepout_y0} {
        lappend parts [list $x0 $y0 $x1 $keepout_y0]
    }
    if {$x0 < $keepout_x0} {
        lappend parts [list $x0 [expr {max($y0, $keepout_y0)}] $keepout_x0 $y1]
    }
    return $parts
}

if {$view eq "abstract"} {
    set bloated $handoff/${name}_bloated.lef
    write_abstract_lef -bloat_occupied_layers $bloated
    set input [open $bloated]
    set lines [split [read $input] \n]
    close $input
    file delete $bloated

    set written $handoff/${name}_unchecked.lef
    set output [open $written w]
    set in_obs 0
    foreach line $lines {
        regexp {^\s*LAYER\s+(\S+)} $line -> layer
        if {[regexp {^\s*(OBS|END)\s*$} $line -> keyword]} {
            set in_obs [expr {$keyword eq "OBS"}]
        }
        if {$in_obs && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
            foreach rect [clip_rect $x0 $y0 $x1 $y1] {
                puts $output [format "%sRECT %.3f %.3f %.3f %.3f ;" $indent {*}$rect]
            }
        } else {
            puts $output $line
        }
    }
    close $output

    # The written abstract must leave the corner free of pins and obstructions, and still cover every
    # routing layer of the block, before it takes its final name.
    set input [open $written]
    set in_obs 0
    set inside {}
    set covered {}
    foreach line [split [read $input] \n] {
        regexp {^\s*LAYER\s+(\S+)} $line -> layer
        if {[regexp {^\s*(OBS|END)\s*$} $line -> keyword]} {
            set in_obs [expr {$keyword eq "OBS"}]
        }
        if {[regexp {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
            if {$x1 > $keepout_x0 && $y1 > $keepout_y0} {
                lappend inside "[expr {$in_obs ? "obstruction" : "pin"}] on $layer"
            }
            if {$in_obs} {
                lappend covered $layer
            }
        }
    }
    close $input
    set uncovered {}
    foreach layer $keepout_layers {
        if {$layer ni $covered} {
            lappend uncovered $layer
        }
    }
    if {[llength $inside] || [llength $uncovered]} {
        error "abstract: [llength $inside] shapes in the keep-out ([lrange $inside 0 4]), no obstruction on {$uncovered}"
    }
    file rename -force $written $handoff/$name.lef
    puts [format "abstract: obstructions on %s, nothing northeast of (%.3f, %.3f)" \
        [lsort -unique $covered] $keepout_x0 $keepout_y0]

    # NETLIST
    # Taps and fillers carry no logic, so the netlist leaves them out.
    set physical_only {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
                lappend physical_only [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical_only $handoff/$name.v
} elseif {[dict exists $corner_process $view]} {
    # PARASITICS
    set routed 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {!$routed} {
        error "6_final.odb has no routed wires to extract"
    }
    set spef $handoff/${name}_$view.spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    read_spef -corner $view $spef

    # CONSTRAINTS
    # write_timing_model adds a port's driving cell to every arc from that port, which makes hold at the top
    # look better than flat timing shows, so the functional SDC is read without set_driving_cell. The SPEF is
    # read again after it, since loads set after a SPEF are timed wrongly until it is reread.
    set channel [open [dict get $mode_constraints func]]
    set constraints {}
    foreach line [split [read $channel] \n] {
        if {![string match set_driving_cell* [string trimleft $line]]} {
            lappend constraints $line
        }
    }
    close $channel
    set model_sdc [file tempfile model_sdc_name .sdc]
    puts $model_sdc [join $constraints \n]
    close $model_sdc
    read_sdc $model_sdc_name
    file delete $model_sdc_name
    read_spef -corner $view $spef

    # TIMING MODEL
    write_timing_model -library_name ${name}_$view -cell_name bigfork_ipf $handoff/${name}_$view.lib
    puts [format "timing model: %s_%s.lib, core_clk period %.1f ps, mean register clock arrival %.1f ps" $name $view \
        [get_property [get_clocks core_clk] period] [mean_clock_arrival core_clk]]
} else {
    # MODE CONSTRAINTS
    # The project's SDC takes its period from the environment and its port budgets from the sign-off
    # installation's helper. write_sdc gives the same constraints as plain numbers and names, with the port
    # delays counted from the register clock pin that the helper chose.
    foreach corner [dict keys $flow_corners] {
        read_spef -corner $corner $handoff/${name}_$corner.spef
    }
    read_sdc [dict get $mode_constraints $view]
    set resolved $handoff/${name}_$view.sdc
    set scratch [file tempfile scratch_name .sdc]
    close $scratch
    write_sdc -no_timestamp -digits 4 $scratch_name
    set input [open $scratch_name]
    set body [read $input]
    close $input
    file delete $scratch_name

    # A derate on a library cell comes once for each corner's copy of its library, and is kept once.
    set output [open $resolved w]
    puts $output "# $name, mode $view: written by write_sdc from the project's constraints on the final database."
    puts $output "# Times in ps and capacitances in fF, as in the ASAP7 libraries."
    set written {}
    foreach line [split [string trimright $body \n] \n] {
        if {[string match set_timing_derate* $line]} {
            if {[dict exists $written $line]} {
                continue
            }
            dict set written $line 1
        }
        puts $output $line
    }
    close $output

    set clock [get_name [get_clocks *]]
    set means {}
    foreach corner [dict keys $flow_corners] {
        lappend means [format "%s %.1f ps" $corner [mean_clock_arrival $clock $corner]]
    }
    regexp -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $body -> reference
    puts [format "constraints: %s_%s.sdc, %s period %.1f ps, ports counted from %s; mean register clock arrival %s" \
        $name $view $clock [get_property [get_clocks $clock] period] $reference [join $means {, }]]
}
