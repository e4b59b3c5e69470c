# Bigfork-IPF

Bigfork-IPF is the instruction prefetcher beside one core's front end of a
96-core server CPU. It takes two predicted 64-byte fetch blocks a cycle, looks
each line up in a 4,096-entry discontinuity table held in sixteen SRAM macros,
adds the next one to eight sequential lines, filters the candidates against
recent allocations and issues one prefetch a cycle to the L2. I-cache events
train the table, and a usefulness tracker with four record macros sets the
sequential depth. The block is one flat level, `bigfork_ipf`, in ASAP7, closed
at 960 MHz, with a 1.0 GHz revision to follow by timing ECO.

![Placed layout](doc/images/placed.png)

## Targets and results

Placed figures come from flow run p4 (`runs/p4_output_buffer.rst`) on commit
3f9ecfa, whose RTL has not changed since. Bench figures and mutants come from
`signoff` runs on the RTL of 3f9ecfa with the bench of this commit. Nothing is routed yet,
so no figure below is a sign-off figure.

| Target | Specification | Measured | Where |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 960 MHz (1041.7 ps) | placed WNS -14.6 ps, TNS -0.40 ns (gate before routing: -52 ps) | run p4 |
| 1.0 GHz revision | 1000 ps by ECO | placed WNS -56.3 ps; ECO not started | run p4 |
| Hold at SS and FF | 8 ps uncertainty | not analysed (no clock tree yet) | |
| Scan shift | 100 MHz, eight chains | eight chains of 1,120 to 1,121 flops stitched by location; shift not simulated | run p4 |
| Port budgets | 40% west, 50% east | in the SDC; `signoff --early` passes sdc, constrained and exceptions | run p4 |
| Outline | about 2:1, 52% starting utilization | core 141.21 x 282.96 um, 51.9% | run p4 |
| Keep-out | 30 x 30 um at the northeast corner | placement blockage and M1 to M4 routing blockage, no cells or pins | run p4 |
| Signal layers | M1 to M7 | M2 to M7 | run p4 |
| Static IR drop | 2% per rail | not measured | |
| SLVT share | at most 25% (the base keeps 10%) | 0% (LVT 27.0%, RVT 73.0%) | run p4 |
| Table hit latency | at most 7 cycles | 6 | bench, `hit_latency` |
| Lookups per cycle | at least 1.99 | 2.00 | bench, `workload` |
| Prefetches per cycle | at least 0.99 | 1.00 | bench, `workload` |
| Size | about 50,000 cells | 59,541 after synthesis, 60,220 placed, FILTER_ENTRIES 24 | run p4 |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | `signoff --only mutants` |

## What is closed and what is open

Closed: the specification and interface specification, the design review
table, the full-size RTL and its self-checking testbench (twelve runs, all
passing), the constraints of both modes, and the flow through a placed,
scan-stitched database on the planned floorplan. Placed timing at 960 MHz is
within 5% of the period.

Open, and not signed off:

- Clock tree, routing, GDS and the whole `signoff` run (`make signoff` does
  not exist yet). Hold, IR drop, power, DRC and LVS are not measured.
- Four mutants survive: the recent-lookup insert pointer and a constant bit
  of the lookup queue's read (`ipf_lookup.sv`), the record write clock, and the
  filter's wrap-lane select, which equals the normal select at 24 entries and
  so changes nothing. The bar is met.
- Coverage is not yet run in CI, and the RTL is not frozen.
- The project's own scripts for the scan shift simulation, the four-state
  reset simulation and the SLVT share of a routed layout are not written yet.
  The placed report gives the Vt shares.
- The 1.0 GHz revision and its ECO have not started.
- Known weakness: lines within 16 of the top of the 42-bit line space, where
  the sequential unit's unsigned compares stop a run, are not covered by a
  test.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; macros, clock gates and the reset synchronizer behind wrappers |
| `tb/` | self-checking top-level testbench, reference model, and our own simulation models of the two SRAM macros (`tb/models/`) |
| `constraints/` | SDC for the functional (`func`, `core_clk`) and scan shift (`shift`, `scan_clk`) modes |
| `flow/` | ORFS synthesis settings and the project's Tcl stages: floorplan, macros, pins, taps, power grid, scan swap, placement, scan stitch |
| `scripts/` | the project's own checks that sign-off does not make |
| `signoff/` | sign-off configuration, the specification's locked limits, and the pending list |
| `doc/` | specification (`plan.rst`), interface specification, integration notes, design review |
| `runs/` | table of flow runs and a record of each run that decided something |
| `tests/` | fault cases that the project's own checks must catch |

## Tools

The project needs the machine's installed tools and nothing else: the
`signoff` command (the sign-off of this project; only `SIGNOFF PASS` counts as
signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout with its Python module
(`$PYTHON_EXE`) and the ASAP7 kit and platform (`$PDK_ROOT`, `$FLOW_HOME/platforms/asap7`).

`build/` is a scratch folder and may be a link to a cache folder.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench and mutants in `signoff`, the flow through placement with its checks, the floorplan target check and its fault case, and the early sign-off of the placed design |
| `make bench` | the testbench on the RTL through `signoff` |
| `make flow` | synthesis to a placed, scan-stitched database, with timing reports at 1041.7 and 1000 ps and the layout picture |
| `make early` | `signoff run --early` on the placed database |
