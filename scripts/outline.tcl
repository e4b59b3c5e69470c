# Usage: CHECK_DB=FINAL.odb openroad -no_init -no_splash -exit scripts/outline.tcl, from the project root.
proc verdict {passed detail} {
    puts "outline: [expr {$passed ? {PASS} : {FAIL}}] $detail"
    exit [expr {$passed ? 0 : 1}]
}

# TARGETS
set target_aspect 2.0                ;# north-south over east-west
set aspect_tolerance 0.1             ;# "about 2:1", as a share of the target
set target_utilization 52.0
set utilization_tolerance 0.5        ;# points, from the 2.16 um row and M4 pitch steps of the core height

if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
    verdict 0 "no database: CHECK_DB is '[expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : {}}]'"
}
if {[catch {read_db $::env(CHECK_DB)} message]} {
    verdict 0 "$::env(CHECK_DB) cannot be read: $message"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set die_area [expr {$die_width * $die_height}]
set core_area [expr {$core_width * $core_height}]
set aspect [expr {$die_height / $die_width}]

# STARTING UTILIZATION
# The floorplan records the area that sized the core: the synthesized cells with the scan flops' extra
# width, and the macros.
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
set property [odb::dbDoubleProperty_find $block synthesis_area_um2]
if {$property eq "NULL" || $property eq ""} {
    verdict 0 "$::env(CHECK_DB) holds no synthesis_area_um2, the area that the floorplan was sized for"
}
set synthesis_area [$property getValue]
set utilization [expr {100.0 * $synthesis_area / $core_area}]
set cell_utilization [expr {100.0 * ($synthesis_area - $macro_area) / ($core_area - $macro_area)}]

# VERDICT
set detail [format "die %.3f x %.3f um (%.1f um2), east-west by north-south, aspect %.3f; core %.3f x %.3f um (%.1f um2);\
    starting utilization %.2f%% (%.1f um2 of cells after scan and macros), standard cells %.2f%% of the core outside macros; %s" \
    $die_width $die_height $die_area $aspect $core_width $core_height $core_area \
    $utilization $synthesis_area $cell_utilization [file tail $::env(CHECK_DB)]]
set faults {}
if {abs($aspect - $target_aspect) > $aspect_tolerance * $target_aspect} {
    lappend faults [format "aspect %.3f is not within %.0f%% of %.1f" $aspect [expr {100 * $aspect_tolerance}] $target_aspect]
}
if {abs($utilization - $target_utilization) > $utilization_tolerance} {
    lappend faults [format "starting utilization %.2f%% is not within %.1f points of %.0f%%" $utilization $utilization_tolerance $target_utilization]
}
if {[llength $faults]} {
    verdict 0 "[join $faults {, }]: $detail"
}
verdict 1 $detail
