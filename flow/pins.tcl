source flow/settings.tcl
source flow/load.tcl
open_stage 2_2_macros

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die_x1 [expr {double([[$block getDieArea] xMax]) / $dbu}]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# PORT QUERIES
# Ports come in the order of the patterns, each bus whole and by rising index.
proc ports_matching {patterns} {
    set names {}
    foreach pattern $patterns {
        set found {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name] && $name ni $names} {
                set index 0
                regexp {\[([0-9]+)\]$} $name -> index
                lappend found [list [regsub {\[.*} $name {}] $index $name]
            }
        }
        foreach entry [lsort -index 0 [lsort -integer -index 1 $found]] {
            lappend names [lindex $entry 2]
        }
    }
    return $names
}

# Pins alternate between the two layers of their edge, each centred on a track of its layer and 0.192 um long.
proc spread_pins {names edge low high layers} {
    global block tech dbu die_x1
    set step [expr {($high - $low) / [llength $names]}]
    set position [expr {$low + $step / 2}]
    set number 0
    foreach name $names {
        set layer [$tech findLayer [lindex $layers [expr {$number % [llength $layers]}]]]
        set grid [$block findTrackGrid $layer]
        if {$edge eq "south"} {
            lassign [$grid getGridPatternX 0] origin count pitch
        } else {
            lassign [$grid getGridPatternY 0] origin count pitch
        }
        set track [expr {($origin + round(($position * $dbu - $origin) / $pitch) * $pitch) / double($dbu)}]
        set thickness [expr {double([$layer getWidth]) / $dbu}]
        switch $edge {
            west  { place_pin -pin_name $name -layer [$layer getName] -location [list 0.096 $track] -pin_size [list 0.192 $thickness] }
            east  { place_pin -pin_name $name -layer [$layer getName] -location [list [expr {$die_x1 - 0.096}] $track] -pin_size [list 0.192 $thickness] }
            south { place_pin -pin_name $name -layer [$layer getName] -location [list $track 0.096] -pin_size [list $thickness 0.192] }
        }
        set position [expr {$position + $step}]
        incr number
    }
}

# CENTRAL BAND
# West and east pins stay between the north and south table macros, 2 um clear of their edges.
set band_low $core_y0
set band_high $core_y1
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $table_master} {
        set box [$inst getBBox]
        if {[$box yMin] > ([$core yMin] + [$core yMax]) / 2} {
            set band_high [expr {min($band_high, double([$box yMin]) / $dbu - 2.0)}]
        } else {
            set band_low [expr {max($band_low, double([$box yMax]) / $dbu + 2.0)}]
        }
    }
}
set middle [expr {($core_y0 + $core_y1) / 2}]

# WEST EDGE
# The clock enters at mid-height, the fetch stream above it and the I-cache events and reset below.
set fetch_ports [ports_matching {fb_valid* fb_addr_0* fb_addr_1* fb_ready}]
set event_ports [ports_matching {rst_n ic_valid* ic_kind* ic_line_0* ic_line_1*}]
spread_pins $event_ports west $band_low [expr {$middle - 0.5}] $side_layers
spread_pins $fetch_ports west [expr {$middle + 0.5}] $band_high $side_layers
place_pin -pin_name clk -layer M4 -location [list 0.096 [expr {round(($middle - 0.012) / 0.048) * 0.048 + 0.012}]] -pin_size {0.192 0.024}

# EAST EDGE
set l2_ports [ports_matching {l2_rsp_data* l2_rsp_valid l2_req_line* l2_req_tag* l2_req_ready l2_req_valid}]
spread_pins $l2_ports east $band_low $band_high $side_layers

# SOUTH EDGE
# Each chain's input and output sit side by side, with the scan enable in the middle.
set scan_ports {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    if {$chain == $scan_chains / 2} {
        lappend scan_ports scan_en
    }
    lappend scan_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
spread_pins $scan_ports south [expr {$core_x0 + 10.0}] [expr {$core_x1 - 10.0}] $south_layers

# Every port must have a pin by now.
set placed [concat $fetch_ports $event_ports clk $l2_ports $scan_ports]
foreach bterm [$block getBTerms] {
    if {[$bterm getName] ni $placed} {
        error "port [$bterm getName] has no edge"
    }
}
puts "pins: [llength $event_ports] + [llength $fetch_ports] + 1 west, [llength $l2_ports] east, [llength $scan_ports] south"

write_db $::env(FLOW_BUILD)/2_3_pins.odb
