source eco/common.tcl
read_db $build/eco_routed.odb
setup_design

# NET NAMES
# Each cell that the cone adds drives a net of its own name, which the database allows and Verilog does not,
# since instances and nets of a module share one namespace. Those nets take a suffix before any view is
# written. The wires stay as routed.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        if {[$block findNet ${name}_y] ne "NULL"} {
            error "page eco: net ${name}_y exists already"
        }
        $net rename ${name}_y
        incr renamed
    }
}
puts "page finish: $renamed nets renamed"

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
# The routed revision goes to a folder of its own, from which the threshold rounds start.
file mkdir $build/routed
write_views $build/routed/6_final ""
