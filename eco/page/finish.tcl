source eco/common.tcl
read_db $build/eco_routed.odb
setup_design

# FILL
# A gap takes the flavour of its neighbours, so fillers of all three flavours are offered.
set fillers {}
foreach flavour {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
check_placement -verbose
global_connect

# VIEWS
write_views $build/6_final ""
