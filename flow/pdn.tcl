source flow/settings.tcl
source flow/load.tcl
open_stage 2_4_taps

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP PITCH
# The grid stays frozen for the 1.0 GHz revision, so it is sized for that power with ECO margin: 60 mW in
# the 20 macros and about 60 mW of logic, 170 mA at 0.7 V, or about 5 uA/um2 over the core. Every M7 strap
# is a block pin, so current runs at most half a pitch on each layer before it climbs. With the platform's
# sheet resistances (M2 0.83, M5 0.46, M6 0.38 ohm/sq) and vias, the worst cell sees about 0.1 mV on its
# rails, 0.3 mV in the M2 to M5 stack, 0.4 mV on M5, up to 1.7 mV in the M5 to M6 vias, 0.5 mV on M6 and
# 0.1 mV to M7, about 3 mV, and a macro about 4 mV. That leaves most of the 14 mV budget (2% of 0.7 V) to
# the level above, and keeps 960 MHz well under 13.5 mV.
set m5_pitch 5.4
set m6_pitch 5.4
set m7_pitch 10.8

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch $m7_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 arrays stand 34 nm apart and the deck wants 45 nm, so the cuts are spread to 80 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# MACRO GRID
# The SRAM supply pins are M4 stripes, which the M5 straps cross.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells [list $table_master $record_master] -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

write_db $::env(FLOW_BUILD)/2_5_pdn.odb
