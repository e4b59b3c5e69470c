source flow/settings.tcl
source flow/load.tcl
open_stage 2_6_scan

# TIES AND PORT BUFFERS
# Synthesis leaves one tie cell for each constant, so each load gets its own tie beside it.
repair_tie_fanout [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]
buffer_ports

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement
report_design_area
global_connect

write_db $::env(FLOW_BUILD)/3_1_global.odb
