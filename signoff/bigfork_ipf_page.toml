# The supply sources are the base's, since the grid is frozen for this revision.
include = ["signoff/bigfork_ipf.limits.toml", "signoff/bigfork_ipf_sources.toml"]
# The design file is the base's with the sources replaced by the patched copies that make page-sources
# writes, so the clock is the base's 960 MHz.
design = "designs/bigfork_ipf_page.json"
# 72,000 cells after the tree and repair: every tool gets three times its usual time.
patience = 3

# The revision's build folder and the base's; a trial run elsewhere is judged with -D flow=FOLDER -D base=FOLDER.
[vars]
flow = "build/flow_page"
base = "build/flow"

# The logic ECO cannot equal the base's netlist, so the reference for equivalence is the changed RTL
# synthesized with the base's settings.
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

# FROZEN
# Ports, pins, outline and the clock tree are the base's. Logic changes by the patch, and placement is not
# kept, because the ECO adds cells, which the round counts itself and the goal below bounds.
[frozen]
start = "$base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# UNREAD INPUTS
# Bits [5:0] of a fetch address are the byte offset in a 64-byte block, and the packet formats of the
# specification (section L2 responses) ignore l2_rsp_data[61:60] and [55:32] in every packet and [31:6] in
# every packet but the configuration value, whose registers are at most 6 bits wide.
[[allow]]
what = "unread_input"
names = [
    "fb_addr_0[0]", "fb_addr_0[1]", "fb_addr_0[2]", "fb_addr_0[3]", "fb_addr_0[4]", "fb_addr_0[5]",
    "fb_addr_1[0]", "fb_addr_1[1]", "fb_addr_1[2]", "fb_addr_1[3]", "fb_addr_1[4]", "fb_addr_1[5]",
    "l2_rsp_data[6]", "l2_rsp_data[7]", "l2_rsp_data[8]", "l2_rsp_data[9]", "l2_rsp_data[10]", "l2_rsp_data[11]",
    "l2_rsp_data[12]", "l2_rsp_data[13]", "l2_rsp_data[14]", "l2_rsp_data[15]", "l2_rsp_data[16]", "l2_rsp_data[17]",
    "l2_rsp_data[18]", "l2_rsp_data[19]", "l2_rsp_data[20]", "l2_rsp_data[21]", "l2_rsp_data[22]", "l2_rsp_data[23]",
    "l2_rsp_data[24]", "l2_rsp_data[25]", "l2_rsp_data[26]", "l2_rsp_data[27]", "l2_rsp_data[28]", "l2_rsp_data[29]",
    "l2_rsp_data[30]", "l2_rsp_data[31]", "l2_rsp_data[32]", "l2_rsp_data[33]", "l2_rsp_data[34]", "l2_rsp_data[35]",
    "l2_rsp_data[36]", "l2_rsp_data[37]", "l2_rsp_data[38]", "l2_rsp_data[39]", "l2_rsp_data[40]", "l2_rsp_data[41]",
    "l2_rsp_data[42]", "l2_rsp_data[43]", "l2_rsp_data[44]", "l2_rsp_data[45]", "l2_rsp_data[46]", "l2_rsp_data[47]",
    "l2_rsp_data[48]", "l2_rsp_data[49]", "l2_rsp_data[50]", "l2_rsp_data[51]", "l2_rsp_data[52]", "l2_rsp_data[53]",
    "l2_rsp_data[54]", "l2_rsp_data[55]", "l2_rsp_data[60]", "l2_rsp_data[61]",
]
reason = "byte offsets of the fetch addresses, and packet bits that the specification ignores"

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
built = "$base/reports/power_sources.toml"

# GOALS
# Instances added or moved, as a share of the base's logic cells
[[goal]]
figure = "eco_touched_pct"
value = "100 * (cells_added + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 4.0
