# LIBRARIES
set platform_dir $::env(FLOW_HOME)/platforms/asap7
source $platform_dir/liberty_suppressions.tcl
set liberty_files {}
foreach vt {LVT RVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        lappend liberty_files {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
    }
}
lappend liberty_files $platform_dir/lib/NLDM/fakeram_256x64.lib $platform_dir/lib/NLDM/fakeregfile_128x64.lib
foreach file $liberty_files {
    read_liberty $file
}

# DESIGN SETUP
proc setup_design {} {
    global platform_dir min_routing_layer max_routing_layer
    # The platform bars the low-drive and scan cells, and DFFHQx4 has no scan twin.
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
    source $platform_dir/setRC.tcl
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
    set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
    read_sdc constraints/bigfork_ipf_func.sdc
}

proc open_stage {name} {
    read_db $::env(FLOW_BUILD)/$name.odb
    setup_design
}
