source flow/settings.tcl
source flow/load.tcl
open_stage 2_5_pdn

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# SCAN FLOPS
# Each DFFHQN becomes the SDFH of the same drive and flavor, under the same name. SDFH has only QN, as
# DFFHQN does, so the function is unchanged and the chains invert at every stage. The reset synchronizer
# stays out of the chains, so no chain can end on its first stage.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x[0-9])(_ASAP7_75t_.*)$} $master -> drive flavor]} {
        if {[regexp {^(DFF|DHL|DLL|SDF)} $master]} {
            error "[$inst getName] is a $master, which has no scan twin here"
        }
        continue
    }
    set name [$inst getName]
    if {[string match *u_reset_sync* $name]} {
        lappend kept $name
        continue
    }
    set nets {}
    foreach pin {CLK D QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster SDFH$drive$flavor] $name]
    foreach {pin net} $nets {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}
global_connect

puts "scan: $swapped flops swapped to SDFH, [llength $kept] left out: $kept"
if {[llength $kept] != 2} {
    error "expected the two reset synchronizer flops outside the chains"
}

write_db $::env(FLOW_BUILD)/2_6_scan.odb
