# Usage: CHECK_DB=FINAL.odb openroad -no_init -no_splash -exit scripts/vt_share.tcl, from the project root.
proc verdict {passed detail} {
    puts "vt-share: [expr {$passed ? {PASS} : {FAIL}}] $detail"
    exit [expr {$passed ? 0 : 1}]
}

# LIMITS
# The base revision keeps SLVT within 10% of cells, which leaves the rest of the specification's 25% to the
# ECO. The 1.0 GHz revision sets SLVT_BUDGET_PCT to 25.
set slvt_limit_pct 25.0
set slvt_budget_pct [expr {[info exists ::env(SLVT_BUDGET_PCT)] ? $::env(SLVT_BUDGET_PCT) : 10.0}]
if {![string is double -strict $slvt_budget_pct]} {
    verdict 0 "SLVT_BUDGET_PCT is '$slvt_budget_pct', not a number"
}

if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
    verdict 0 "no database: CHECK_DB is '[expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : {}}]'"
}
if {[catch {read_db $::env(CHECK_DB)} message]} {
    verdict 0 "$::env(CHECK_DB) cannot be read: $message"
}
set block [ord::get_db_block]

# CELLS BY FLAVOUR
# Fill, decap and tap cells carry no logic and macros have no flavour, so none of them is counted.
array set count {L 0 R 0 SL 0}
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {BLOCK CORE_SPACER CORE_WELLTAP}} {
        continue
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
        incr count($flavour)
    } else {
        lappend unknown [$master getName]
    }
}
set cells [expr {$count(L) + $count(R) + $count(SL)}]
if {[llength $unknown]} {
    verdict 0 "[llength $unknown] cells of no known flavour, such as [lsort -unique [lrange $unknown 0 9]]"
}
if {$cells == 0} {
    verdict 0 "no standard cells in $::env(CHECK_DB)"
}

# SHARES
foreach flavour {L R SL} {
    set share($flavour) [expr {100.0 * $count($flavour) / $cells}]
}
set detail [format "SLVT %.2f%% of %d cells (specification's limit %.0f%%, base budget %.0f%%), LVT %.2f%% (%d), RVT %.2f%% (%d), SLVT %d, %s" \
    $share(SL) $cells $slvt_limit_pct $slvt_budget_pct $share(L) $count(L) $share(R) $count(R) $count(SL) [file tail $::env(CHECK_DB)]]
if {$share(SL) > $slvt_limit_pct} {
    verdict 0 "over the specification's limit: $detail"
}
if {$share(SL) > $slvt_budget_pct} {
    verdict 0 "over the base budget: $detail"
}
verdict 1 $detail
