# FLOORPLAN
set utilization 0.52
set aspect_ratio 2.0                ;# height over width
set core_margin 2.16                ;# die edge to core, a common multiple of the row height and the M4 pitch
set keepout_size 30.0               ;# northeast corner, droop detector and process monitor
set keepout_layers {M1 M2 M3 M4}

# MACROS
set table_master fakeram_256x64
set record_master fakeregfile_128x64
set bank_channel_min 14.0           ;# set-index drivers, way select and bank result register
set macro_halo 1.08                 ;# rows stop this far from a macro edge

# PINS
set side_layers {M4 M6}             ;# west and east edges
set south_layers {M5 M7}

# PLACEMENT
set place_density 0.60
set tap_distance 25                 ;# tapcell spacing, which keeps every cell within the 30 um tap rule

# SCAN
set scan_chains 8

# ROUTING
set min_routing_layer M2
set max_routing_layer M7
