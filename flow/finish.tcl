source flow/settings.tcl
set flow_corners {slow SS fast FF}
source flow/load.tcl
set ::clock_tree_built 1
open_stage 5_3_eco

# FILL
# Every empty site gets a filler, since the drawn rows must be continuous. Decap cells are left out because
# they carry metal that can break spacing to the routed wires. A gap takes the threshold flavour of its
# neighbours (DPL-0050 without it), so the RVT twins of the fillers are added.
set fillers [concat $filler_cells [string map {_75t_L _75t_R} $filler_cells]]
filler_placement $fillers
check_placement -verbose
global_connect

# FINAL VIEWS
# The database and DEF are written before extraction, which drops the router's patches.
set final $::env(FLOW_BUILD)/6_final
write_db $final.odb
write_def $final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $final.v
report_design_area
extract_spef $final.spef
