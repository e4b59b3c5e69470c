# Bigfork-IPF

Bigfork-IPF is the instruction prefetcher beside one core's front end of a
96-core server CPU. It takes two predicted 64-byte fetch blocks a cycle, looks
each line up in a 4,096-entry discontinuity table held in sixteen SRAM macros,
adds the next one to eight sequential lines, filters the candidates against
recent allocations and issues one prefetch a cycle to the L2. I-cache events
train the table, and a usefulness tracker with four record macros sets the
sequential depth. The block is one flat level, `bigfork_ipf`, in ASAP7, closed
at 960 MHz, with a 1.0 GHz revision built from it by timing ECO.

![Routed layout of run p11](doc/images/routed.png)

Run p11's final database, drawn by `make routed-picture` with
`flow/picture.tcl` and `flow/picture.py`: table macros in blue by bank, record
macros in purple, the keep-out hatched, cell density in green, the clock tree
without its leaf nets in red, and the signal pins as ticks on the die edges.

## Status

The RTL is frozen at commit 46b39fb (the specification, section Floorplan,
gives the frozen outline). The design is **not signed off**.

The last whole sign-off is run p7, a clean-checkout `make signoff`, with its
routed database taken through the fixed ECO round of commit 11cc32e as run
p7e. It gave SIGNOFF OPEN: setup and hold met at every corner in both modes
(p7e), and one port register 62.8 ps off the registers' mean at SS against
the limit of 52.1 ps.

Run p9 is a new clean-checkout `make signoff` (commits 92eba75 and 6e3aeff,
`runs/p9_clean_rebuild.rst`). The tree stage stitches the scan chains again
by clock leaf, which ends every chain on a leaf at the registers' mean and
takes the hold buffers from 12,795 (p7) to 1,549; the estimator reads wire
RC fitted to p7's extraction; and the ECO round mends slew misses. Routed,
p9 meets setup at SS by +13.2 ps before its ECO round, and every port
register lies within 12.7 ps of the mean at every corner by the project's
clock report. Its ECO round was rerouting one resized buffer's nets when
the session that ran it ended, so p9 has no GDS or sign-off result yet, and
the table below gives p7's and p7e's sign-off figures except where a row
names p9.

Run p10 is the next clean-checkout `make signoff`, of both levels in one make
run (commit fbf7007, with the ECO script of f687b5b,
`runs/p10_clean_rebuild.rst`). Through detailed routing it gives p9's
figures exactly: setup +13.2 ps at SS, hold -3.7 ps at FF, 0 router
violations, and the same two pins of one net over the slew limit. Its ECO
round mended hold with five RVT swaps (+3.0 ps at FF) and upsized the slew
net's buffer, but the reroute, though kept to the nets near that buffer,
still walked the whole die at about 40 minutes a pass with 236 violations at
70% of its first pass, and was stopped. p10 therefore has no GDS or sign-off
of its own. Trial p10s took p10's routed database through the same round
without the upsizing, to GDS and `signoff run`: setup and hold pass in both
modes at every corner, `clocks` passes the port skew on this tree (its pending
row is removed), routing and DRC pass, and electrical fails on the two slew
pins (333 and 330 ps); mutants, levels, goals, faults and record had not
reported when this was written. The slew net carries two loads 100 um from its other eight, and the
estimates read its slew at 41% of the extraction; the next rebuild mends it
before routing, so that no footprint changes after it.

Run p11, a clean-checkout `make signoff` of commit 2d2ca9d, whose
global-route stage repairs the design rules again after its timing repair,
routed with 0 violations and no pin over the slew limit, met setup at SS by
+12.8 ps, and after five threshold swaps for hold (+2.3 ps at FF, every route
kept) reached its final database and GDS (`runs/p11_clean_rebuild.rst`). Its
sign-off was running when this was written.

Figures come from runs p7 and p7e (commit 81bc808), p9 (commits 92eba75 and
6e3aeff), p10 (commits fbf7007 and f687b5b) and e3 (commit 013c933), as
recorded in `runs/runs.rst` at this README's commit.

The 1.0 GHz revision was built by its ECO rounds from p7e's routed database
(run e3, `runs/e3_swap_passes.rst`). Round 1 swapped 425 cells' threshold
flavour (SLVT 0.11% of cells) and took setup at SS from -36.5 to +22.3 ps, and
round 2 found nothing to repair, so every wire is the base's. Its whole
`signoff` run gives SIGNOFF OPEN with 28 checks passed and one open: the same
port register misses the port skew (62.8 ps at SS and 51.3 ps at TT, against
50 ps). `runs/signoff.csv` holds its figures, and its own checks pass. `make
signoff` has not yet run with the revision included.

## Targets and results

| Target | Specification | Measured | Where |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 960 MHz (1041.7 ps) | WNS +5.2 ps after the ECO round's 9 Vt swaps (-45.4 ps routed, +10.4 ps at global route, -23.8 ps placed) | sign-off, run p7e |
| 1.0 GHz revision | 1000 ps by ECO | setup +22.3 ps at SS, hold +9.6 ps at FF after 425 Vt swaps (-36.5 ps before the rounds); 0 instances added or moved; not signed off (port skew) | sign-off, run e3 on p7e, `doc/eco.rst` |
| Hold at SS, TT and FF | 8 ps uncertainty | +26.1 ps at SS, +15.7 ps at TT, +9.6 ps at FF | sign-off, run p7 |
| Clock skew at port registers | within 5% of the period (52.1 ps) of the registers' mean | sign-off `clocks` passes on p10s (p9's tree); p9 routed: -12.2 to +12.7 ps at SS, within 9 ps at TT and FF (clock report); p7 sign-off: 62.8 ps at SS on the last flop of scan chain 6; clock pin slew 58.8 ps at TT in p9 (limit 60) | `scripts/clock_report.tcl`, run p9; sign-off, run p7 |
| Scan shift | 100 MHz, eight chains | eight chains of 1,141 to 1,142 flops; the shift simulation passes on the final netlist | `make scan-shift`, run p7 |
| Four-state reset | no control output unknown after reset | passes on the synthesized netlist | `make four-state`, run p7 |
| Port budgets | 40% west, 50% east | in the SDC; sdc, constrained and exceptions pass | sign-off, run p7 |
| Outline | about 2:1, 52% starting utilization | die 146.394 x 287.280 um (42,056 um2), core 142.074 x 282.960 um, 52.2% | run p7 |
| Keep-out | 30 x 30 um at the northeast corner | placement blockage and obstructions on M1 to M7 to the die corner; no cell, pin, rail, strap or wire inside | run p7, floorplan check |
| Signal layers | M1 to M7 | M2 to M7, 851 mm of wire | sign-off, run p7 |
| Routing, DRC, LVS | clean | router 0 violations, routing rules 0; DRC deck 0 (50,291 markers of stock classes not judged); LVS by tracing 0 opens or shorts | sign-off, run p7 |
| Slew and capacitance | Liberty limits | 0 pins over; worst slew 0.315 ns at SS (limit 0.32) | sign-off, run p7 |
| Power | on the workload | 149.4 mW at TT, 124.8 mW of it in the macros | sign-off, run p7 |
| Static IR drop | 2% per rail (14 mV) | 5.49 mV (0.78%) on VDD, 5.38 mV (0.77%) on VSS at 960 MHz, from the core's M8 landing points | sign-off, run p7 |
| SLVT share | at most 25% (the base keeps 10%) | 0% (LVT 25.0%, RVT 75.0%) | `make vt-share`, run p7 |
| Table hit latency | at most 7 cycles | 6 | bench, `hit_latency` |
| Lookups per cycle | at least 1.99 | 2.00 | bench, `workload` |
| Prefetches per cycle | at least 0.99 | 1.00 | bench, `workload` |
| Size | about 61,600 cells at FILTER_ENTRIES 24 (first planned at 50,000) | 61,576 after synthesis (55,758 without buffers and ties), 78,825 routed, FILTER_ENTRIES 24 | run p7 |
| Coverage | 90% of lines and branches | 100% of lines, 100% of branches | sign-off, run p7 |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | sign-off, run p7 |

## What is closed and what is open

Closed: the specification, interface specification, integration notes and
design review (both reviews); the full-size RTL, frozen; the self-checking
testbench (fifteen runs, all passing), coverage and mutants, which run in CI;
the constraints of both modes; the flow from synthesis through scan, clock
tree, global and detailed routing, the ECO round, fill, GDS and hand-off
views on the frozen outline, rebuilt by `make signoff` from a clean checkout;
setup and hold at every corner in both modes (p7e), slew and capacitance,
routing, DRC, LVS, IR drop and power in sign-off; and the project's own checks
(`make own-checks`), each with a fault case.

Open, and not signed off:

- Runs p9 and p10 reach a routed database that meets setup (+13.2 ps at
  SS) with two pins of one net over the slew limit (350 ps against 320), and
  no ECO round that changes a footprint after routing has finished on this
  design within a session: the detailed router walks the whole die on every
  pass, even with a routing window. The fix belongs before routing.
  The port skew that p7 missed (62.8 ps at SS on the last flop of scan chain
  6, limit 52.1 ps) is met on p9's tree by the project's clock report and by
  sign-off's `clocks` check (trial p10s).
- The 1.0 GHz revision has been judged only on p7e's base (run e3): its Vt
  swaps take setup at SS from -36.5 to +22.3 ps with no instance added or
  moved, and its sign-off fails the port skew on p7's register, since it
  keeps the base's clock tree (`doc/eco.rst`). Round 2's path that sizes,
  buffers and reroutes has not yet written a database. `make signoff` now
  builds and signs off the revision after the base, but has not run whole
  with it.
- The registers' clock arrivals spread over 153 ps at SS in p9 (145 ps in
  p7). The balance works on branches and leaves the leaves inside a gate's
  subtree as built. After the scan reorder the spread costs few hold buffers.
- Two mutants survive and no test can kill them. An inverted record write
  clock only moves a write half a cycle earlier, which only a same-row read at
  that edge could see, and that read finds nothing by rule. The filter's
  wrap-lane select, stuck at 1, selects the same line at 24 entries. The bar
  is met.
- The DRC deck ran on 87 of the die's 435 windows, as the command chooses.
- A whole `make signoff` takes about four hours on eight threads, two of
  them in detailed routing (global route 33 minutes in p9, 89 in p7).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; macros, clock gates and the reset synchronizer behind wrappers |
| `tb/` | self-checking top-level testbench, reference model, and our own simulation models of the two SRAM macros (`tb/models/`) |
| `constraints/` | SDC for the functional (`func`, `core_clk`) and scan shift (`shift`, `scan_clk`) modes |
| `flow/` | ORFS synthesis settings and the project's Tcl stages: floorplan, macros, pins, taps, power grid, scan swap, placement, scan stitch, clock tree, global and detailed route, ECO, finish, GDS and hand-off views |
| `scripts/` | the project's own checks that sign-off does not make: floorplan targets, clock report, scan shift simulation, four-state reset simulation, Vt share, outline, frozen layout of the 1.0 GHz revision |
| `signoff/` | sign-off configuration, the specification's locked limits, the supply sources written by the grid stage, and the pending list |
| `doc/` | specification (`plan.rst`), interface specification, integration notes, design review |
| `runs/` | table of flow runs, a record of each run that decided something, and the sign-off record (`signoff.csv`) |
| `tests/cases/` | fault cases that the project's own checks must catch, each a script that breaks a built file |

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
| `make ci` | the test command: lock, design, bench, coverage and mutants in `signoff`, run beside the flow through placement with its checks, the floorplan target check and its fault cases, and the early sign-off of the placed design |
| `make bench` | the testbench on the RTL through `signoff` |
| `make function` | bench, coverage and mutants through `signoff` |
| `make flow` | synthesis to a placed, scan-stitched database, with timing reports at 1041.7 and 1000 ps and the layout picture |
| `make backend` | clock tree, global route, detailed route, ECO round and finish, each with its timing and clock report |
| `make finish` | everything to `build/flow/6_final.odb` and `6_final.gds` |
| `make handoff` | the hand-off views in `build/flow/handoff/`: LEF with the keep-out free, Liberty and SPEF per corner, netlist, a resolved SDC per mode, GDS |
| `make handoff-1g0` | the same views of the 1.0 GHz revision in `build/flow_1g0/handoff/` |
| `make handoff-check` | reads the views back as an integrator would (`doc/integration.rst`); `handoff-check-1g0` for the revision |
| `make own-checks` | the project's own checks and their fault cases |
| `make signoff-base` | rebuilds what changed up to GDS and the hand-off views, then runs `signoff run` in both modes at every corner and the project's own checks |
| `make signoff` | `signoff-base`, then `signoff-1g0`, each run to its end; prints both levels' exit codes and fails if either fails; `SIGNOFF_RECORD=1` writes the figures to `runs/signoff.csv` |
| `make eco-1g0` | the 1.0 GHz revision's ECO rounds on the base's final database (`doc/eco.rst`) |
| `make signoff-1g0` | `signoff` on the revision and the own checks that apply to it, the frozen layout against the base among them |
| `make early` | `signoff run --early` on the placed database |
