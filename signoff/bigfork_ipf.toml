# The supply sources are where the core's M8 pairs land on the M7 pins; flow/pdn.tcl writes them.
include = ["signoff/bigfork_ipf.limits.toml", "signoff/bigfork_ipf_sources.toml"]
design = "design.json"
# 72,000 cells after the tree and repair: every tool gets three times its usual time.
patience = 3

# The flow's build folder; a trial run elsewhere is judged with -D flow=FOLDER.
[vars]
flow = "build/flow"

[files]
synth = "$flow/orfs/results/asap7/bigfork_ipf/base/1_2_yosys.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/bigfork_ipf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bigfork_ipf_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# RESET AND SCAN
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous and reaches only the two-flop synchronizer u_reset_sync"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# POWER
[power]
workload = "test=workload"

# COMMITTED VIEWS
[[rebuilt]]
committed = "signoff/bigfork_ipf_sources.toml"
built = "$flow/reports/power_sources.toml"

# OWN CHECKS
# A table macro moved into the keep-out and a fetch pin moved to the east edge.
[[fault]]
name = "floorplan_moved"
build = "FAULT_DB=build/flow/3_4_placed.odb openroad -no_init -no_splash -db build/flow/3_4_placed.odb -exit tests/faults/floorplan_moved.tcl"
command = "openroad -no_init -no_splash -db build/flow/3_4_placed.odb -exit scripts/check_floorplan.tcl"
says = "CHECK FLOORPLAN FAIL"
needs = ["build/flow/3_4_placed.odb"]
