# FLOORPLAN
set utilization 0.52
set aspect_ratio 2.0                ;# height over width
set core_margin 2.16                ;# die edge to core, a common multiple of the row height and the M4 pitch
set keepout_size 30.0               ;# northeast corner, droop detector and process monitor
set keepout_layers {M1 M2 M3 M4 M5 M6 M7}   ;# every routing layer, rails and straps included

# MACROS
set table_master fakeram_256x64
set record_master fakeregfile_128x64
set bank_channel_min 14.0           ;# set-index drivers, way select and bank result register
set macro_halo 1.08                 ;# rows stop this far from a macro edge
# The bottom read pin of a table macro lies 0.048 um above its edge, which is within M4 spacing of the
# obstruction of an abutting macro below it, so the two macros of a column stand two rows apart.
set macro_stack_gap 0.54

# PINS
set side_layers {M4 M6}             ;# west and east edges
set south_layers {M5 M7}

# POWER GRID
set strap_pitch 5.4                 ;# M5, M6 and M7, one VDD and VSS pair each
set record_strap_pitch 1.08         ;# M5 and M6 over the record macros
set core_m8_pitch 21.6              ;# the core's M8 supply pairs that land on the M7 pins

# PLACEMENT
set place_density 0.60
set tap_distance 25                 ;# tapcell spacing, which keeps every cell within the 30 um tap rule

# SCAN
set scan_chains 8

# CLOCK TREE
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffer BUFx12f_ASAP7_75t_L
set sram_clock_buffer BUFx12f_ASAP7_75t_L
set sram_buffer_delay 30.0          ;# ps at the slow corner, driving one 25 fF SRAM clock pin
set clock_max_wire 45.0             ;# um of clock wire without a repeater
set clock_delay_buffer BUFx2_ASAP7_75t_L
set clock_delay_step 20.0           ;# ps of one delay buffer at the slow corner
set clock_balance_quantile 0.9      ;# share of the branches' means at or below the balance target
set clock_branch_tolerance 10.0     ;# ps a branch's mean may run ahead of that target
set clock_late_limit 15.0           ;# ps past the target, beyond which a branch moves to an earlier tap
set clock_balance_rounds 6
set sram_clock_advance 30.0         ;# ps the SRAM clock pins lead the registers' target
set port_skew_share 0.05            ;# of the period, from the registers' mean, at the port registers
set cts_setup_margin 50.0           ;# ps, ahead of the global-route estimates, where repair is slower
set hold_margin 10.0                ;# ps, for routed parasitics and extraction

# ROUTING
set min_routing_layer M2
set max_routing_layer M7
# More of M2 and M3 is held back for the detailed router's pin access, and less of M6 and M7, so that the
# global router moves demand up to the less used layers.
set route_layer_adjustments {M2 0.5 M3 0.4 M4 0.25 M5 0.25 M6 0.15 M7 0.15}
# With the fitted wire RC, the global-route estimate of run p7 still read the worst setup path 49 ps better
# than its extraction, because the coupling of long M6 and M7 nets varies with their neighbours, which one
# figure per layer cannot hold. Hold at FF lost 6 ps from the estimate to the extraction (run p7, +15.6 to
# +9.6 ps). Routed slews came out up to 50% over their estimates on long nets (run p6). Repair at global
# route aims past zero by these margins.
set route_setup_margin 45.0         ;# ps
set route_hold_margin 10.0          ;# ps
set route_slew_margin 30            ;# percent of the slew limit
set route_cap_margin 20             ;# percent of the capacitance limit
set antenna_ratio_margin 10         ;# percent below the rule's ratio

# ECO
set eco_setup_margin 5.0            ;# ps
set eco_hold_margin 5.0             ;# ps

# FINISH
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
