source flow/settings.tcl
source flow/load.tcl
open_stage 2_4_taps

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP PITCH
# The grid stays frozen for the 1.0 GHz revision, so it is sized for that clock. On the placed design the
# workload draws about 23 mW in the logic and 127 mW in the 20 macros at 1.0 GHz (their Liberty power
# plus the 3 mW that sign-off adds to each), 215 mA at 0.7 V. The record macros draw 26 mW in a corner of
# 30 x 67 um, over 12 W/mm2, and they set the pitch. With M7 straps every 10.8 um and no record grid they
# dropped 25 to 27 mV even with every M7 strap fed along its whole length.
#
# The core feeds the block through its own M8 straps, which cross the block and land on the M7 pins. The
# source points are one VDD and VSS pair every 21.6 um, placed as below, and the core must land its pairs
# there. Fed at the block edge alone the M7 straps drop about 120 mV, so the core must bring M8 over the
# block. This grid drops at most 8.9 mV on VDD and 9.9 mV on VSS at 1.0 GHz (9.6 mV at 960 MHz), both
# at the record macros, which leaves room for the clock tree and the ECO. With the pairs a quarter or half
# pitch away from those places the drop reaches 13.8 mV, which is why their positions are fixed.
set m5_offset 0.69                  ;# keeps the straps clear of the table macros' pin ends, where no via fits

# CORE GRID
# The obstructions on M1 to M7 over the keep-out, from the macros stage, cut every rail and strap there.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch $strap_pitch -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 arrays stand 34 nm apart and the deck wants 45 nm, so the cuts are spread to 80 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# MACRO GRIDS
# The SRAM supply pins are M4 stripes, which the M5 straps cross. Over the record macros the M5 and M6
# straps are five times as dense, since those macros draw the most current per area.
define_pdn_grid -name tables -voltage_domains CORE -macro -cells $table_master -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid tables -layers {M4 M5}

define_pdn_grid -name records -voltage_domains CORE -macro -cells $record_master -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid records -layer M5 -width 0.12 -spacing 0.072 -pitch $record_strap_pitch -offset 0.84
add_pdn_stripe -grid records -layer M6 -width 0.288 -spacing 0.096 -pitch $record_strap_pitch -offset 0.3
add_pdn_connect -grid records -layers {M4 M5}
add_pdn_connect -grid records -layers {M5 M6}
add_pdn_connect -grid records -layers {M6 M7} -cut_pitch {0.08 0.08}

pdngen

# SIGN-OFF SOURCES
# The points where the core's M8 pairs cross the M7 pins are written as the [power] sources for sign-off.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_height [expr {double([$die dy]) / $dbu}]
set rows [expr {int(($die_height - 2.0) / $core_m8_pitch) + 1}]
set first_row [expr {double([$die yMin]) / $dbu + ($die_height - ($rows - 1) * $core_m8_pitch - 2.0) / 2}]
file mkdir $::env(FLOW_BUILD)/reports
set sources [open $::env(FLOW_BUILD)/reports/power_sources.toml w]
puts $sources "# Written by flow/pdn.tcl: M8 pairs every $core_m8_pitch um from y = [format %.3f $first_row] um, VSS 2 um above VDD."
puts $sources "\[power\]"
foreach net {VDD VSS} {
    set points {}
    foreach bpin [[$block findBTerm $net] getBPins] {
        foreach box [$bpin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            for {set row 0} {$row < $rows} {incr row} {
                set y [expr {$first_row + $row * $core_m8_pitch + ($net eq "VSS" ? 2.0 : 0.0)}]
                if {$y * $dbu > [$box yMin] && $y * $dbu < [$box yMax]} {
                    lappend points [format {["M7", %.3f, %.3f]} $x $y]
                }
            }
        }
    }
    puts $sources "sources.$net = \[\n    [join $points ",\n    "]\n\]"
    puts "pdn: [llength $points] $net source points on its M7 pins"
}
close $sources

write_db $::env(FLOW_BUILD)/2_5_pdn.odb
