source flow/settings.tcl
source flow/load.tcl
open_stage 3_1_global

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design
report_floating_nets
global_connect
report_design_area

write_db $::env(FLOW_BUILD)/3_2_resized.odb
