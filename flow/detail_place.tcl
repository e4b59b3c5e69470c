source flow/settings.tcl
source flow/load.tcl
open_stage 3_3_stitched

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
report_design_area

write_db $::env(FLOW_BUILD)/3_4_placed.odb
