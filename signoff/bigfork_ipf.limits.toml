# Bigfork-IPF sign-off limits, from the specification. Flat block, one level.

kind = "block"
kit = "asap7"

# Planned size is about 50,000 cells; this ceiling is twice that, since synthesis settings alone move the count by half.
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

# 3 mW for each macro in IR analysis
[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeregfile_128x64 = 3.0

# CLOCKS
# core_clk is 3/10 of the 3.2 GHz channel clock; the 1.0 GHz revision tightens it in its own configuration.
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0417
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# PORTS, FUNCTIONAL MODE
# fetch stream and I-cache events abut the west edge
[[timing.port]]
name = "fb_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ic_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# L2 request, response and configuration, east edge through the core's L2 interface
[[timing.port]]
name = "l2_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

# reset and test ports while in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# PORTS, SCAN SHIFT MODE
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# GOALS
# sustained workload: two lookups and one prefetch per cycle, over the steady window that the specification defines
[[goal]]
figure = "bench_lookups_per_cycle"
min = 1.99

[[goal]]
figure = "bench_prefetches_per_cycle"
min = 0.99

# table hit: fetch block accepted to prefetch request out, without contention
[[goal]]
figure = "bench_hit_latency_cycles"
max = 7

# frozen outline at RTL freeze: die 146.286 x 287.280 um from 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 42026
