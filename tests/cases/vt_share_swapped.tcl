# Deliberate test fault: every third logic cell is swapped to its SLVT twin, about 33% of cells.
# Usage: CHECK_DB=IN.odb FAULT_DB=OUT.odb openroad -no_init -no_splash -exit tests/cases/vt_share_swapped.tcl
read_db $::env(CHECK_DB)
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef

set db [ord::get_db]
set index 0
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {BLOCK CORE_SPACER CORE_WELLTAP}} {
        continue
    }
    if {[incr index] % 3 == 0 && [regsub {_ASAP7_75t_(L|R)$} [$master getName] _ASAP7_75t_SL twin]} {
        set twin_master [$db findMaster $twin]
        if {$twin_master ne "NULL" && $twin_master ne ""} {
            $inst swapMaster $twin_master
            incr swapped
        }
    }
}
puts "fault: $swapped cells swapped to SLVT"
write_db $::env(FAULT_DB)
