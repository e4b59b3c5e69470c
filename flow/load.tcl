# LIBRARIES
# Stages up to placement read the slow corner alone. A later stage lists its corners in flow_corners
# (name, then process) before sourcing this file, and the macros' typical views serve every corner.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
source $platform_dir/liberty_suppressions.tcl
if {![info exists flow_corners]} {
    set flow_corners {}
}
if {[llength $flow_corners]} {
    define_corners {*}[dict keys $flow_corners]
}
foreach {corner process} [expr {[llength $flow_corners] ? $flow_corners : {slow SS}}] {
    set liberty_files {}
    foreach vt {LVT RVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            # The fast RVT SIMPLE library comes in two releases, and the first is the one in use.
            lappend liberty_files [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_2*.lib*]] 0]
        }
    }
    lappend liberty_files $platform_dir/lib/NLDM/fakeram_256x64.lib $platform_dir/lib/NLDM/fakeregfile_128x64.lib
    foreach file $liberty_files {
        if {[llength $flow_corners]} {
            read_liberty -corner $corner $file
        } else {
            read_liberty $file
        }
    }
}

# DESIGN SETUP
proc setup_design {} {
    global platform_dir min_routing_layer max_routing_layer
    # The platform bars the low-drive and scan cells, and DFFHQx4 has no scan twin.
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
    source $platform_dir/setRC.tcl
    # Per-layer RC fitted to the extraction of a routed run, since the platform's values price the upper
    # layers' coupling low and the estimates read better than the extracted timing.
    source flow/wire_rc.tcl
    # The platform prices clock wires at 51 ohm/um, but the tree is routed on M4 and above, so M5 stands in.
    set_wire_rc -clock -layer M5
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
    set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
    read_sdc constraints/bigfork_ipf_func.sdc
}

proc open_stage {name} {
    read_db $::env(FLOW_BUILD)/$name.odb
    setup_design
}

# PARASITICS
# A routed stage writes its database before it extracts, since the extraction drops the router's patches from
# the database in memory. Later sessions read that SPEF once for each corner, because one read left the fast
# corner's hold a few ps off. Before detailed routing, the global routes or the placement give estimates.
proc extract_spef {spef_file} {
    global platform_dir
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef_file
}

proc is_routed {} {
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            return 1
        }
    }
    return 0
}

# The SDC is read again once the parasitics are in, so that the port delays count from the registers' mean
# arrival on them. Port loads set after the parasitics are timed wrongly until those are annotated again.
# A routed stage without a current SPEF of its own is extracted here into a scratch file.
proc stage_timing {stage} {
    global parasitics_source parasitics_file
    set parasitics_source placement
    set parasitics_file ""
    if {[is_routed]} {
        set parasitics_source extracted
        set parasitics_file $::env(FLOW_BUILD)/$stage.spef
        set database $::env(FLOW_BUILD)/$stage.odb
        if {![file exists $parasitics_file] || [file mtime $parasitics_file] < [file mtime $database]} {
            set parasitics_file $::env(FLOW_BUILD)/scratch_[pid].spef
            extract_spef $parasitics_file
        }
    } elseif {[grt::have_routes]} {
        set parasitics_source "global routes"
    }
    annotate_parasitics
    read_sdc constraints/bigfork_ipf_func.sdc
    annotate_parasitics
    if {[string match */scratch_* $parasitics_file]} {
        file delete $parasitics_file
    }
    return $parasitics_source
}

proc annotate_parasitics {} {
    global parasitics_source parasitics_file flow_corners
    switch $parasitics_source {
        extracted {
            foreach corner [dict keys $flow_corners] {
                read_spef -corner $corner $parasitics_file
            }
            if {![llength $flow_corners]} {
                read_spef $parasitics_file
            }
        }
        "global routes" {
            estimate_parasitics -global_routing
        }
        default {
            estimate_parasitics -placement
        }
    }
}
