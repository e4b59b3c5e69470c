# Bigfork-IPF

Bigfork-IPF is the instruction prefetcher beside one core's front end of a
96-core server CPU. It takes two predicted 64-byte fetch blocks a cycle, looks
each line up in a 4,096-entry discontinuity table held in sixteen SRAM macros,
adds the next one to eight sequential lines, filters the candidates against
recent allocations and issues one prefetch a cycle to the L2. I-cache events
train the table, and a usefulness tracker with four record macros sets the
sequential depth. The block is one flat level, `bigfork_ipf`, in ASAP7, closed
at 960 MHz, with a 1.0 GHz revision to follow by timing ECO.

![Routed layout, M2 to M7, drawn by `make routed-picture`](doc/images/routed.png)

## Status

The RTL is frozen at commit 46b39fb (the specification, section Floorplan,
gives the frozen outline). The design is **not signed off**. The first whole
`signoff` run on a routed database, p6r, gives SIGNOFF FAIL: setup misses by
42 ps and hold by 16 ps, 66 pins exceed the slew limit, two clock pins exceed
the clock slew limit and 8 M4 spacing faults remain at two table macros.
DRC, LVS, IR drop, power, equivalence, crossings and the rest pass.
`signoff/pending` lists every miss with its figure.

Run p6r is the routed database of flow run p6 finished without its ECO round:
the round stopped once on congestion in its incremental global route and once
when memory ran out beside the sign-off run. Layout figures come from runs p6
and p6r (`runs/p6_first_routed.rst`) on the RTL of commit 46b39fb and the flow
of commit 8b246d4. Sign-off figures come from `signoff run` on p6r with the
configuration of this commit. Three items were judged again after that run,
on the same database, with `--only`: gate-level simulation (24 of 24 once the
reference model waits for the first reset), structure (with the unread inputs
listed) and faults. Bench, coverage and
mutant figures come from commit 46b39fb.

## Targets and results

| Target | Specification | Measured | Where |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 960 MHz (1041.7 ps) | WNS -42.0 ps, 93 endpoints, TNS -0.87 ns (placed -18.1, global route +1.3) | sign-off, run p6r |
| 1.0 GHz revision | 1000 ps by ECO | placed WNS -59.8 ps; ECO not started | run p6 |
| Hold at SS and FF | 8 ps uncertainty | -15.8 ps at FF (16 endpoints), -1.1 ps at TT, +6.0 ps at SS | sign-off, run p6r |
| Clock skew at port registers | within 30 ps of the mean | 26.8 ps at SS, 21.5 ps at TT, 18.7 ps at FF; clock pin slew 62.5 ps on 2 pins (limit 60) | sign-off, run p6r |
| Scan shift | 100 MHz, eight chains | eight chains of 1,141 to 1,142 flops; the shift simulation passes on the final netlist (9,921 bits out, 9,135 flops checked) | `make scan-shift`, run p6r |
| Four-state reset | no control output unknown after reset | passes on the synthesized netlist of p6 (646 edges sampled) | `make four-state` |
| Port budgets | 40% west, 50% east | in the SDC; `signoff --early` passes sdc, constrained and exceptions | run p6 |
| Outline | about 2:1, 52% starting utilization | die 146.394 x 287.280 um (42,056 um2), core 142.074 x 282.960 um, 52.2% | run p6 |
| Keep-out | 30 x 30 um at the northeast corner | placement blockage and obstructions on M1 to M7 to the die corner; no cell, pin, rail, strap or wire inside | run p6, floorplan check |
| Signal layers | M1 to M7 | M2 to M7, 823 mm of wire | sign-off, run p6r |
| Routing, DRC, LVS | clean | 8 M4 spacing faults at two table macros; DRC deck 0 (51,768 markers of stock classes not judged); LVS by tracing 0 opens or shorts | sign-off, run p6r |
| Power | on the workload | 148.8 mW at TT, 124.8 mW of it in the macros | sign-off, run p6r |
| Static IR drop | 2% per rail (14 mV) | 5.43 mV (0.78%) on VDD, 5.70 mV (0.81%) on VSS at 960 MHz, from the core's M8 landing points | sign-off, run p6r |
| SLVT share | at most 25% (the base keeps 10%) | 0% (LVT 25.6%, RVT 74.4%) | `make vt-share`, run p6r |
| Table hit latency | at most 7 cycles | 6 | bench, `hit_latency` |
| Lookups per cycle | at least 1.99 | 2.00 | bench, `workload` |
| Prefetches per cycle | at least 0.99 | 1.00 | bench, `workload` |
| Size | about 50,000 cells | 61,576 after synthesis (55,758 without buffers and ties), 72,201 routed, FILTER_ENTRIES 24 | run p6 |
| Coverage | 90% of lines and branches | 100% of lines, 100% of branches | `make function` |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | `make function` |

## What is closed and what is open

Closed: the specification, interface specification, integration notes and
design review (both reviews); the full-size RTL, frozen; the self-checking
testbench (fifteen runs, all passing), coverage and mutants, which run in CI;
the constraints of both modes; the flow from synthesis through scan, clock
tree, global and detailed routing, fill and GDS on the frozen outline; DRC,
LVS, IR drop and power in sign-off; and the project's own checks (`make
own-checks`), each with a fault case, which pass on the routed design.

Open, and not signed off:

- Setup -42.0 ps and hold -15.8 ps on the routed database without the ECO
  round. The round repaired 344 instances on p6 but stopped before routing
  them: its incremental global route ended with congestion (GRT-0116), and on
  the second try the system ran out of memory while the sign-off run was
  beside it. It now allows congestion for the detailed router to clear.
- 66 pins over the 0.32 ns slew limit at SS, and 2 clock pins at 62.5 ps
  against 60 ps at TT (a filter valid flop placed 110 um from its entry).
- 8 M4 spacing faults where the read_data[0] wire of one table macro passes
  the macro beside it.
- `runs/signoff.csv` is not written yet, so the record check fails.
- `make signoff` has not been run from a clean checkout. The p6r run was
  started by hand on the p6 databases.
- The clock balance adds about 700 delay buffers, and the registers spread
  over 129 ps at SS.
- Two mutants survive and no test can kill them. An inverted record write
  clock only moves a write half a cycle earlier, which only a same-row read at
  that edge could see, and that read finds nothing by rule. The filter's
  wrap-lane select, stuck at 1, selects the same line at 24 entries. The bar
  is met.
- The hand-off views have not been written from a routed database. The
  copied SDCs take their port budgets from the `signoff` installation's SDC
  helper, which an integrator without it must replace.
- The DRC deck ran on 87 of the die's 435 windows, as the command chooses.
- The 1.0 GHz revision and its ECO have not started.
- CI takes about 23 minutes with four threads beside other runs and about 35
  on a clean machine, against the 20-minute aim. Global placement is most of
  it.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; macros, clock gates and the reset synchronizer behind wrappers |
| `tb/` | self-checking top-level testbench, reference model, and our own simulation models of the two SRAM macros (`tb/models/`) |
| `constraints/` | SDC for the functional (`func`, `core_clk`) and scan shift (`shift`, `scan_clk`) modes |
| `flow/` | ORFS synthesis settings and the project's Tcl stages: floorplan, macros, pins, taps, power grid, scan swap, placement, scan stitch, clock tree, global and detailed route, ECO, finish, GDS and hand-off views |
| `scripts/` | the project's own checks that sign-off does not make: floorplan targets, clock report, scan shift simulation, four-state reset simulation, Vt share, outline |
| `signoff/` | sign-off configuration, the specification's locked limits, the supply sources written by the grid stage, and the pending list |
| `doc/` | specification (`plan.rst`), interface specification, integration notes, design review |
| `runs/` | table of flow runs, a record of each run that decided something, and the sign-off record (`signoff.csv`) |
| `tests/` | fault cases that the project's own checks must catch |

## Tools

The project needs the machine's installed tools and nothing else: the
`signoff` command (the sign-off of this project; only `SIGNOFF PASS` counts as
signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout with its Python module
(`$PYTHON_EXE`) and the ASAP7 kit and platform (`$PDK_ROOT`, `$FLOW_HOME/platforms/asap7`).

`build/` is a scratch folder and may be a link to a cache folder. Every flow
stage reruns when the content of its inputs changes.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants in `signoff`, the flow through placement with its checks, the floorplan target check and its fault cases, and the early sign-off of the placed design |
| `make bench` | the testbench on the RTL through `signoff` |
| `make function` | bench, coverage and mutants through `signoff` |
| `make flow` | synthesis to a placed, scan-stitched database, with timing reports at 1041.7 and 1000 ps and the layout picture |
| `make backend` | clock tree, global route, detailed route, ECO round and finish, each with its timing and clock report |
| `make finish` | everything to `build/flow/6_final.odb` and `6_final.gds` |
| `make handoff` | the hand-off views in `build/flow/handoff/`: LEF with the keep-out free, Liberty and SPEF per corner, netlist, SDC, GDS |
| `make own-checks` | the project's own checks and their fault cases |
| `make signoff` | rebuilds what changed up to GDS and the hand-off views, then runs `signoff run` in both modes at every corner and the project's own checks |
| `make early` | `signoff run --early` on the placed database |
