# Bigfork-IPF

Bigfork-IPF is the instruction prefetcher beside one core's front end of a
96-core server CPU. It takes two predicted 64-byte fetch blocks a cycle, looks
each line up in a 4,096-entry discontinuity table held in sixteen SRAM macros,
adds the next one to eight sequential lines, filters the candidates against
recent allocations and issues one prefetch a cycle to the L2. I-cache events
train the table, and a usefulness tracker with four record macros sets the
sequential depth. The block is one flat level, `bigfork_ipf`, in ASAP7, closed
at 960 MHz, with a 1.0 GHz revision and a 1.0667 GHz speed grade built from
it by timing ECO. A fourth level, the page revision `bigfork_ipf_page`, in which
sequential prefetch stops at the 4 KiB page boundary, is being built from the
base by a functional ECO and is not closed.

![Routed layout of run p11](doc/images/routed.png)

Run p11's final database, drawn by `make routed-picture` with
`flow/picture.tcl` and `flow/picture.py`: table macros in blue by bank, record
macros in purple, the keep-out hatched, cell density in green, the clock tree
without its leaf nets in red, and the signal pins as ticks on the die edges.

## Status

The RTL is frozen at commit cd1a778 (the specification, section Floorplan,
gives the frozen outline). That commit mended two faults of the training unit
after release 1.1: a training write waited for its bank's result register to
empty as well as for a free cycle, so under most fetch streams every write was
forced after 16 cycles, and the tracker sent one useful-bit request a cycle,
so first hits on table records of several record macros at one edge lost all
but the lowest macro's request. Two bench runs show each fault on the RTL of
release 1.1 and pass on the mended RTL (`make bench-changes`, run f1,
`runs/f1_training_runs.rst`); they are a change to a copy of the released
bench, which stays as it was.

**All three levels were built again on the mended RTL (runs p14 and p15,
`runs/p14_training_fix.rst`).** Run p14, a clean clone of commit cd1a778
with an empty build folder and an empty HOME, on a machine with no earlier
database, built the base from synthesis to GDS and both revisions' rounds in
2 h 22 min. Sign-off then found one clock pin of the base's tree at 63.8 ps
of slew at TT, over the limit of 60 ps, in all three levels: the tree builder
had left one register of the training unit's row capture on a trunk net. The
base's ECO stage now moves such a register to the nearest leaf buffer of its
clock net and lays every net again, and run p15 ran `make signoff
NUM_CORES=14 SIGNOFF_RECORD=1` at commit e287b5e on p14's databases from
the ECO stage on. It gave `SIGNOFF PASS` on the base, `bigfork_ipf` (29 passed, with +17.2 ps of setup at SS and 48.4 ps of clock slew at TT at worst), and every own check of the base passed once the scan shift and four-state checks were run again after commit f6110ef, which moved a bench-only cell model out of their way. The revisions' sign-offs of run p15 were still running at this README's commit, so neither revision is signed off on the mended RTL yet.

Release runs pin `NUM_CORES=14`.

**Release 1.1 is commit 96d1b15** (runs p13 and p13r, `runs/p13r_release.rst`),
and **release 1.0 is commit 1df7933** (runs p11r and p12). Both carry the RTL
of commit 46b39fb, with the two training faults above.

**The page revision, `bigfork_ipf_page` (open).** The specification, its
review, the RTL and testbench patches (`eco/page/`), the level's design file
and configuration, and the logic-ECO generator are in place, and CI runs the
level's bench and early sign-off on the patched sources, which now start from
the mended RTL. Every bench run passes on the patched RTL and fails on the
frozen RTL. On release 1.1's base, the level
was routed and judged (runs pg1 and pg2, `runs/pg2_page_route.rst`): every
item passed but setup at SS (-186.6 ps on `run_next`) and slew (58 pins), so
it was not signed off. The routing stage now repairs on the global routes as
the base flow does, and the 1.0 GHz revision's threshold rounds follow the
route. On the mended RTL its mutants and coverage meet their bars again (28 of 30, 20 of 20 in control, 100% of lines and branches), its cone is unchanged, and the route with repair on the global routes reached -33.1 ps at SS on the global routes over p14's base before it was stopped, since that base then changed. The level is not signed off, `make signoff` makes the three
other levels, and release 1.2 has not been made.

**The 960 MHz base.** Placement, clock tree, global and detailed route, the
ECO round (five Vt swaps for hold, every route kept), fill and GDS meet
960 MHz at SS, with +14.1 ps of setup in sign-off. The global-route stage
repairs the design rules again after its timing repair, so the routed
database has no pin over the slew limit. Every own check passes: scan shift,
four-state reset, Vt share, outline and the hand-off read-back, and each
one's fault case fails as it should.

**The 1.0 GHz revision.** Its rounds take the base's final database from
-28.9 ps to +1.2 ps at SS at 1.0 ns with 300 Vt swaps (SLVT 0.11%) and no
instance added or moved; sign-off reads +2.7 ps.

**The 1.0667 GHz grade, `bigfork_ipf_1g067`.** The base at 937.5 ps misses
by 91.4 ps (TNS -29.2 ns over 1,457 endpoints, run g0,
`runs/g0_measure_937ps.rst`). Round 1 of Vt swaps, timed on the base's
extraction, takes it to +10.2 ps at SS with 5,322 swaps, SLVT 1.38% and no
instance added or moved (run g1, `runs/g1_round_1_1g067.rst`); sign-off reads
+11.1 ps.

Figures come from runs p13 and p13r (commits 38d8630 and 96d1b15), which
repeat those of runs p11 and p12 on the base and the 1.0 GHz revision and of
run g1 on the grade,
unless a row names another run, as recorded in `runs/runs.rst` at this
README's commit.

## Targets and results

The table still holds release 1.1's figures (runs p13 and p13r); run p15's replace them once its
revisions' sign-offs end.

Base is the 960 MHz revision, `bigfork_ipf`; revision is the 1.0 GHz one,
`bigfork_ipf_1g0`, and grade the 1.0667 GHz one, `bigfork_ipf_1g067`, both
built from the base's final database by ECO rounds. The page revision,
`bigfork_ipf_page`, is the base with the page limit, built by a functional
ECO; its figures are sign-off's in run pg2 (the scripts of commit 897c998),
and it is not signed off. Timing is sign-off's, on
the extraction with 5% OCV, in both modes. Setup, hold, power and static IR
drop rest on the macros' typical-only views, so they are marked as estimates
(integration notes, section Estimates). Every figure is sign-off's in runs
p13 and p13r (commits 38d8630 and 96d1b15) unless the cell names another
run.

| Target | Specification | Base, 960 MHz | Revision, 1.0 GHz | Grade, 1.0667 GHz | Page revision, 960 MHz (run pg2, not signed off) | Where |
|---|---|---|---|---| --- |---|
| Core clock, setup at SS | 960 MHz (1041.7 ps); 1.0 GHz (1000 ps) and 1.0667 GHz (937.5 ps) by ECO | WNS +14.1 ps (+12.8 ps in the flow's report, -2.2 ps at global route) (an estimate) | WNS +2.7 ps (-28.9 ps before the rounds) (an estimate) | WNS +11.1 ps (-91.4 ps before the rounds, run g0) (an estimate) | WNS -186.6 ps on `run_next` (98 endpoints, TNS -5.9 ns); +167.5 ps at TT (an estimate) | sign-off `slack`; `doc/eco.rst` |
| Hold at SS, TT and FF | 8 ps uncertainty | +8.2 ps at SS, +10.2 ps at TT, +2.3 ps at FF (an estimate) | the same | +4.3 ps at SS, +6.2 ps at TT, +1.9 ps at FF (an estimate) | +17.4 ps at SS, +9.6 ps at TT, +1.0 ps at FF (an estimate) | sign-off `slack` |
| ECO touch | at most 4% of instances added or moved | 5 Vt swaps, 0 added or moved | 300 Vt swaps, 0 added or moved | 5,322 Vt swaps, 0 added or moved | 1,084 added, 24 moved, 48 removed (1.63%) | `reports/eco_round_N.txt` |
| Clock skew at port registers | within 5% of the period of the registers' mean (52.1, 50.0 and 46.9 ps) | 13.7 ps at worst; clock report -12 to +14 ps at SS, -8 to +10 ps at TT, -7 to +8 ps at FF (p11) | the base's tree | the base's tree | the base's tree; sign-off `clocks` passes | sign-off `clocks`; `scripts/clock_report.tcl` |
| Scan shift | 100 MHz, eight chains | eight chains of 1,141 to 1,142 flops; the shift simulation passes on the final netlist, 9,135 flops | passes through the revision's netlist | passes through the grade's netlist | passes through the revision's netlist | `make scan-shift` |
| Four-state reset | no control output unknown after reset | passes on the synthesized netlist (646 sampled edges) | the base's synthesized netlist | the base's synthesized netlist | passes on the revision's netlist | `make four-state` |
| Port budgets | 40% west, 50% east | in the SDC; sdc, constrained and exceptions pass | the same shares of 1.0 ns; the same checks pass | the same shares of 937.5 ps; the same checks pass | the base's; sdc, constrained and exceptions pass | sign-off |
| Outline | about 2:1, 52% starting utilization | die 146.394 x 287.280 um (42,056 um2), core 142.074 x 282.960 um, 52.2% | the base's | the base's | the base's | `make outline` |
| Keep-out | 30 x 30 um at the northeast corner | placement blockage and obstructions on M1 to M7 to the die corner; no cell, pin, rail, strap or wire inside | the base's | the base's | the base's | floorplan check, hand-off read-back |
| Signal layers | M1 to M7 | M2 to M7, 861 mm of wire | the base's wires | the base's wires | M2 to M7, 886 mm, every net laid again | sign-off `routing` |
| Routing, DRC, LVS | clean | router 0 violations, routing rules pass; DRC deck 0 (53,796 markers of stock classes not judged); LVS by tracing passes | the base's wires; routing rules, DRC deck (0) and LVS pass | the base's wires; routing rules, DRC deck (0) and LVS pass | router 0 violations; routing rules, DRC deck (0) and LVS pass | sign-off |
| Slew and capacitance | Liberty limits | 0 pins over | 0 pins over | 0 pins over | 58 pins over the slew limit at SS, 16 at TT, 8 at FF | sign-off `electrical` |
| Power at TT | on the workload; not a target | 149.2 mW, 124.8 mW of it in the macros (an estimate) | 152.9 mW, 127.4 mW of it in the macros (an estimate) | 159.0 mW, 131.7 mW of it in the macros (an estimate) | 149.5 mW (an estimate, as for the base) | sign-off `power` |
| Leakage at TT | not a target; SLVT cells leak more | 2.627 mW | 2.628 mW | 2.645 mW | 2.627 mW | sign-off `power` |
| Static IR drop | 2% per rail (14 mV) | 5.38 mV (0.77%) on VDD, 5.12 mV on VSS (an estimate) | 5.52 mV (0.79%) on VDD, 5.34 mV on VSS (an estimate) | 5.75 mV (0.82%) on VDD, 5.69 mV on VSS (an estimate) | 5.38 mV (0.77%) on VDD, 5.13 mV on VSS (an estimate) | sign-off `ir` |
| SLVT share | at most 25% (the base keeps 10%) | 0% (LVT 29.5%, RVT 70.5%) | 0.11% | 1.38% (LVT 34.85%, RVT 63.78%) | 0% | `make vt-share`; round reports |
| Table hit latency | at most 7 cycles | 6 | 6 | 6 | 6 | bench, `hit_latency` |
| Lookups per cycle | at least 1.99 | 2.00 | 2.00 | 2.00 | 2.00 | bench, `workload` |
| Prefetches per cycle | at least 0.99 | 1.00 | 1.00 | 1.00 | 0.9993 | bench, `workload` |
| Size | about 61,600 cells at FILTER_ENTRIES 24 (first planned at 50,000) | 61,576 after synthesis (55,758 without buffers and ties), 67,860 placed and routed | 67,860 | 67,860 | 63,356 synthesized, 68,896 placed and routed | the flow's synthesis report (run p11; sign-off's `record` counts 61,556 synthesized cells) |
| Coverage | 90% of lines and branches | 100% of lines, 100% of branches | the same RTL | the same RTL | 100% of lines, 100% of branches (patched RTL) | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | the same RTL | the same RTL | 28 of 30, 20 of 20 (patched RTL) | sign-off `mutants` |

## What is closed and what is open

Closed: the specification, interface specification, integration notes and
design review (the plan's two reviews and the page revision's); the full-size RTL, frozen; the self-checking
testbench (fifteen runs, all passing), coverage and mutants, which run in CI;
the constraints of both modes; the flow from synthesis through scan, clock
tree, global and detailed routing, the ECO round, fill, GDS and hand-off
views on the frozen outline; the 1.0 GHz revision's ECO rounds, which meet
1.0 GHz at SS by Vt swaps alone (0.11% SLVT, nothing added or moved); the
1.0667 GHz grade's round, which meets 937.5 ps at SS by Vt swaps alone (1.38%
SLVT, nothing added or moved); one uninterrupted `make signoff` of all three
levels from a clean checkout and an empty build folder (run p13), with the
grade's sign-off passed in p13r on its databases; and releases 1.0 and 1.1.

Open:

- The 1.0 GHz revision's setup margin is thin (+2.7 ps at SS), because
  round 1's passes stop once the extracted WNS is positive. The grade's round
  aims at +10 ps instead.
- The grade's recovery step was undone in both turns of its round, since the
  worst slack ended 0.1 ps or more below its figure before it. The grade
  keeps all 5,322 swaps, most of them from the first pass, which swaps every
  cell of each worst path, so it carries more LVT and SLVT cells, and more
  leakage, than its timing needs.
- Hold at FF is about 2 ps in all three levels (+2.3 ps in the base and the
  1.0 GHz revision, +2.1 ps in the grade's round, +1.9 ps in the grade's
  sign-off), which the ECO rounds' hold floor of 2 ps sets. It is met, but
  with little room.
- The registers' clock arrivals spread over 154 ps at SS in p11 (145 ps in
  p7). The balance works on branches and leaves the leaves inside a gate's
  subtree as built. After the scan reorder the spread costs few hold buffers.
- Two mutants survive and no test can kill them. An inverted record write
  clock only moves a write half a cycle earlier, which only a same-row read at
  that edge could see, and that read finds nothing by rule. The filter's
  wrap-lane select, stuck at 1, selects the same line at 24 entries. The bar
  is met.
- The DRC deck ran on 87 of the die's 435 windows, as the command chooses.
- A whole `make signoff` of the three levels took 3 h 18 min on 14 threads
  on this machine with the sign-offs side by side (run p13), 71 minutes of it
  in detailed routing. Run p13r, the three sign-offs taking turns at eight
  jobs with every own check and no stage to rebuild, took 69 minutes. A whole
  run from an empty folder with the sign-offs taking turns has not been made,
  so its time is not measured.
- No footprint can change after routing within a session: the detailed
  router walks the whole die on every pass, even with a routing window
  (run p10). Design rules are therefore mended before routing.
- Sizing with a reroute and useful skew at the leaves were not tried for the
  grade, since Vt swaps alone met it.
- The page revision (`bigfork_ipf_page`) is routed but not signed off
  (run pg2): setup at SS misses by 186.6 ps (TNS -5.9 ns over 98 endpoints,
  the worst in the sequential unit's changed registers) and 58 pins break the slew limit at SS,
  8 at FF. In a trial, Vt swaps alone took setup to +13.2 ps in sign-off
  (469 swaps, SLVT 0.39%) and left the slew misses, so the next round must
  also size and buffer. Every reroute of
  the level costs a whole-die detailed route (about 80 minutes on 14 threads),
  because a route of only the changed nets could not be made clean. Its
  hand-off views were written from the failing database, and release 1.2 has
  not been made. The cone generator matches the base's nets by function
  alone, so the resizer has to recover the unit's paths.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; macros, clock gates and the reset synchronizer behind wrappers |
| `tb/` | self-checking top-level testbench, reference model, our own simulation models of the two SRAM macros (`tb/models/`), and the change that adds the training runs to a copy of the bench, with a model of the clock gate (`tb/changes/`) |
| `constraints/` | SDC for the functional (`func`, `core_clk`) and scan shift (`shift`, `scan_clk`) modes |
| `flow/` | ORFS synthesis settings and the project's Tcl stages: floorplan, macros, pins, taps, power grid, scan swap, placement, scan stitch, clock tree, global and detailed route, ECO, finish, GDS and hand-off views |
| `eco/` | the revisions' ECO rounds: the 1.0 GHz revision's in `eco/`, the 1.0667 GHz grade's measurement and round in `eco/1g067/`, the page revision's patches, cone generator, cone script and round in `eco/page/`, and their make targets (`eco/eco.mk`, `eco/page.mk`) |
| `designs/` | the revisions' design files for `signoff` (the base's is `design.json`) |
| `scripts/` | the project's own checks that sign-off does not make: floorplan targets, clock report, scan shift simulation, four-state reset simulation, Vt share, outline, frozen layout of the revisions |
| `signoff/` | sign-off configuration, the specification's locked limits, the supply sources written by the grid stage, and the pending list |
| `doc/` | specification (`plan.rst`), interface specification, integration notes, design review, the revisions' ECO (`eco.rst`) |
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
| `make ci` | the test command: lock, design, bench, coverage and mutants in `signoff`, run beside the flow through placement with its checks, the floorplan target check and its fault cases, the early sign-off of the placed design on all three levels' configurations, and the page revision's bench and early sign-off on its patched sources, and `make bench-changes` |
| `make bench` | the testbench on the RTL through `signoff` |
| `make bench-changes` | the runs `train_free_cycle` and `useful_macros` on a copy of the bench with `tb/changes/training.patch`, at FILTER_ENTRIES 24 and 40; `BENCH_RTL=FOLDER` runs them on another RTL |
| `make function` | bench, coverage and mutants through `signoff` |
| `make flow` | synthesis to a placed, scan-stitched database, with timing reports at 1041.7 and 1000 ps and the layout picture |
| `make backend` | clock tree, global route, detailed route, ECO round and finish, each with its timing and clock report |
| `make finish` | everything to `build/flow/6_final.odb` and `6_final.gds` |
| `make handoff` | the hand-off views in `build/flow/handoff/`: LEF with the keep-out free, Liberty and SPEF per corner, netlist, a resolved SDC per mode, GDS |
| `make handoff-1g0` | the same views of the 1.0 GHz revision in `build/flow_1g0/handoff/` |
| `make handoff-check` | reads the views back as an integrator would (`doc/integration.rst`); `handoff-check-1g0` and `handoff-check-1g067` for the revisions |
| `make own-checks` | the project's own checks and their fault cases |
| `make signoff-base` | rebuilds what changed up to GDS and the hand-off views, then runs `signoff run` in both modes at every corner and the project's own checks |
| `make signoff` | `signoff-base`, `signoff-1g0` and `signoff-1g067`, each run to its end (the page revision is not among them yet); prints the three levels' exit lines and fails if any fails; `SIGNOFF_RECORD=1` writes the figures to `runs/signoff.csv`, `SIGNOFF_RELEASE=1` runs `signoff run --release` |
| `make eco-1g0` | the 1.0 GHz revision's ECO rounds on the base's final database (`doc/eco.rst`) |
| `make signoff-1g0` | `signoff` on the revision and the own checks that apply to it, the frozen layout against the base among them |
| `make measure-1g067` | times the base's final database at 937.5 ps and writes the failing endpoints by path class (`eco/1g067/measure.tcl`) |
| `make eco-1g067` | the 1.0667 GHz grade's round on the base's final database, in `build/flow_1g067/` |
| `make signoff-1g067` | `signoff` on the grade and its own checks, as for the 1.0 GHz revision |
| `make handoff-1g067` | the grade's hand-off views in `build/flow_1g067/handoff/` |
| `make early` | `signoff run --early` on the placed database; `early-1g0` and `early-1g067` with the revisions' configurations |
| `make page-sources` | copies `rtl/` and `tb/` to `build/page_src/` and applies the page revision's patches (`eco/page/`) |
| `make page-bench` | the page revision's bench on the patched sources through `signoff` |
| `make page-synth` | synthesizes the patched RTL with the base's settings into `build/flow_page/` |
| `make early-page` | `signoff run --early` on the page revision's synthesized netlist |
| `make page-cone` | writes the logic ECO's cone script from the two synthesized netlists and the base's routed netlist, proves it, and stops if it differs from `eco/page/cone.tcl` |
| `make page-checkpoint` | runs the cone on the base's final database, places and buffers it, and writes the unit's slack before and after (`reports/checkpoint.txt`) |
| `make eco-page` | the page revision's round, the whole-die route with repair on the global routes, fill and extraction into `build/flow_page/routed/`, the 1.0 GHz revision's threshold rounds at 1041.7 ps, GDS and the unit's timing report, in `build/flow_page/`; stops at the checkpoint while the unit misses by more than 10 ps after sizing |
| `make equiv-page`, `make signoff-page`, `make handoff-page` | the page revision's equivalence and RTL items, its whole sign-off with its own checks, and its hand-off views |
