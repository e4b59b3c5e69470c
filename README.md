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

![Routed layout of run p15](doc/images/routed.png)

Run p15's final database, drawn by `make routed-picture` with
`flow/picture.tcl` and `flow/picture.py`: table macros in blue by bank, record
macros in purple, the keep-out hatched, cell density in green, the clock tree
without its leaf nets in red, and the signal pins as ticks on the die edges.

## Status

The RTL is frozen at commit cd1a778 (the specification, section Floorplan,
gives the outline). The three levels on it pass sign-off in run p15, on run
p14's databases up to the detailed route (`runs/p14_training_fix.rst`):
`SIGNOFF PASS` on each, with +17.2 ps of setup at SS on the base, +2.1 ps on
the 1.0 GHz revision and +8.5 ps on the 1.0667 GHz grade. They are signed off
only once one `make signoff` from a clean checkout passes every level, and
that run has not been made. The two training runs are a change to a copy of
the released bench (`make bench-changes`).

Release runs pin `NUM_CORES=14`.

**Release 1.1 is commit 96d1b15** (runs p13 and p13r, `runs/p13r_release.rst`),
and **release 1.0 is commit 1df7933** (runs p11r and p12). Both carry the RTL
of commit 46b39fb, with two training faults: under most fetch streams a
training write waits until it takes its bank by force, and when several record
macros find table hits at one edge, only the lowest macro's useful-bit request
reaches the training queue.

**The page revision, `bigfork_ipf_page` (open).** The specification, its
review, the RTL and testbench patches (`eco/page/`), the level's design file
and configuration, and the logic-ECO generator are in place, and CI runs the
level's bench and early sign-off on the patched sources. Every bench run
passes on the patched RTL and fails on the frozen RTL. Run pg4
(`runs/pg4_page_routed.rst`) built it on run p15's base with `make eco-page`:
the round, the whole-die route with repair on the global
routes, the 1.0 GHz revision's threshold rounds at 1041.7 ps (81 Vt swaps,
then four hold buffers and one setup buffer, with every net laid again), fill
and GDS. `make signoff-page SIGNOFF_RECORD=1` then passed 29 items, with
+9.7 ps of setup at SS and +5.5 ps of hold at FF, and failed `clocks`: one
register's clock pin at 132.1 ps of slew at TT (limit 60 ps) and another
register's clock 76.5 ps from the port registers' mean at SS (limit 52.1 ps),
both after the stages that lay every net again. Those two items stand in
`signoff/pending`. Of its own checks, the Vt share's fault case could not run
(the revision's database keeps the clock cells dont-touch, ODB-0368). The
level is not signed off, and release 1.2 has not been made. `make signoff`
now makes it as a fourth level.

**The 960 MHz base.** Placement, clock tree, global and detailed route, the
ECO stage (two Vt swaps, one register's clock pin moved to a leaf buffer,
every net laid again), fill and GDS meet 960 MHz at SS, with +17.2 ps of setup
in sign-off. The global-route stage repairs the design rules again after its
timing repair, so the routed database has no pin over the slew limit. Every
own check passes: scan shift, four-state reset, Vt share, outline and the
hand-off read-back, and each one's fault case fails as it should.

**The 1.0 GHz revision.** Its rounds take the base's final database from
-25.1 ps to +0.5 ps at SS at 1.0 ns with 229 Vt swaps (SLVT 0.12%) and no
instance added or moved; sign-off reads +2.1 ps.

**The 1.0667 GHz grade, `bigfork_ipf_1g067`.** Round 1 of Vt swaps, timed on
the base's extraction, takes the base from -87.6 ps to +10.1 ps at SS at
937.5 ps with 1,508 swaps, SLVT 0.53% and no instance added or moved; sign-off
reads +8.5 ps.

Figures come from runs p14 and p15 (commits cd1a778 and e287b5e) unless a row
names another run, as recorded in `runs/runs.rst` at this README's commit.

## Targets and results

Base is the 960 MHz revision, `bigfork_ipf`; revision is the 1.0 GHz one,
`bigfork_ipf_1g0`, and grade the 1.0667 GHz one, `bigfork_ipf_1g067`, both
built from the base's final database by ECO rounds. The page revision,
`bigfork_ipf_page`, is the base with the page limit, built by a functional
ECO; its figures are sign-off's in run pg4, on run p15's base (commits b8942cb
and 77ea958), and it is not signed off. Timing is
sign-off's, on the extraction with 5% OCV, in both modes. Setup, hold, power
and static IR drop rest on the macros' typical-only views, so they are marked
as estimates (integration notes, section Estimates). Every other figure is
sign-off's in run p15 (commit e287b5e, with p14's databases up to the detailed
route) unless the cell names another run.

| Target | Specification | Base, 960 MHz | Revision, 1.0 GHz | Grade, 1.0667 GHz | Page revision, 960 MHz (run pg4, not signed off) | Where |
|---|---|---|---|---|---|---|
| Core clock, setup at SS | 960 MHz (1041.7 ps); 1.0 GHz (1000 ps) and 1.0667 GHz (937.5 ps) by ECO | WNS +17.2 ps, an estimate (+16.6 ps in the flow's report, +23.6 ps at global route) | WNS +2.1 ps, an estimate (-25.1 ps before the rounds) | WNS +8.5 ps, an estimate (-87.6 ps before the round) | WNS +9.7 ps at SS in sign-off (-46.5 ps routed, before the threshold rounds) | sign-off `slack`; `doc/eco.rst` |
| Hold at SS, TT and FF | 8 ps uncertainty | +7.1 ps at SS, +5.8 ps at TT, +3.4 ps at FF (an estimate) | +7.1 ps at SS, +5.8 ps at TT, +0.3 ps at FF (an estimate) | +7.1 ps at SS, +5.8 ps at TT, +3.0 ps at FF (an estimate) | +5.5 ps at FF in sign-off; +9.3 ps at SS in the final stage (an estimate) | sign-off `slack` |
| ECO touch | at most 4% of instances added or moved | 2 Vt swaps and one register's clock pin moved to a leaf buffer, every net laid again; 0 added or moved | 229 Vt swaps, 0 added or moved | 1,508 Vt swaps, 0 added or moved | 2.32% in sign-off (round: 771 cone cells and 142 repair cells added, 36 removed; route repair 597 added, 402 resized; round 2, 5 added) | `reports/5_3_eco_route.txt`, `reports/eco_round_N.txt` |
| Clock skew at port registers | within 5% of the period of the registers' mean (52.1, 50.0 and 46.9 ps) | 22.5 ps at worst; clock report -12.8 to +22.6 ps at SS, -10.2 to +18.6 ps at TT, -13.4 to +16.3 ps at FF | the base's tree; sign-off `clocks` passes | the base's tree; sign-off `clocks` passes | fails: u_front.u_lookup.line[2][38] 76.5 ps from the mean at SS (limit 52.1 ps), pending | sign-off `clocks`; `scripts/clock_report.tcl` |
| Clock pin slew | 60 ps at TT | 48.4 ps at worst | 48.4 ps | 48.4 ps | fails: 132.1 ps at TT on 2 pins, pending | sign-off `clocks` |
| Scan shift | 100 MHz, eight chains | eight chains of 1,161 to 1,162 flops; the shift simulation passes on the final netlist, 9,292 flops | passes through the revision's netlist | passes through the grade's netlist | passes through the revision's netlist | `make scan-shift` |
| Four-state reset | no control output unknown after reset | passes on the synthesized netlist (646 sampled edges) | the base's synthesized netlist | the base's synthesized netlist | passes on the revision's netlist | `make four-state` |
| Port budgets | 40% west, 50% east | in the SDC; sdc, constrained and exceptions pass | the same shares of 1.0 ns; the same checks pass | the same shares of 937.5 ps; the same checks pass | the base's; sdc, constrained and exceptions pass | sign-off |
| Outline | about 2:1, 52% starting utilization | die 146.286 x 287.280 um (42,025 um2), core 141.966 x 282.960 um, 52.2% | the base's | the base's | the base's, 146.286 x 287.280 um | `make outline` |
| Keep-out | 30 x 30 um at the northeast corner | placement blockage and obstructions on M1 to M7 to the die corner; no cell, pin, rail, strap or wire inside | the base's | the base's | the base's | floorplan check, hand-off read-back |
| Signal layers | M1 to M7 | M2 to M7, 846 mm of wire | the base's wires | the base's wires | M2 to M7, 866 mm, every net laid again | sign-off `routing` |
| Routing, DRC, LVS | clean | router 0 violations, routing rules pass; DRC deck 0 (51,979 markers of stock classes not judged); LVS by tracing passes | the base's wires; routing rules, DRC deck (0) and LVS pass | the base's wires; routing rules, DRC deck (0) and LVS pass | router 0 violations; routing rules, DRC deck and LVS pass | sign-off |
| Slew and capacitance | Liberty limits | 0 pins over | 0 pins over | 0 pins over | passes (electrical, 13 of 13) | sign-off `electrical` |
| Power at TT | on the workload; not a target | 149.3 mW, 124.8 mW of it in the macros (an estimate) | 152.9 mW, 127.4 mW of it in the macros (an estimate) | 158.9 mW, 131.7 mW of it in the macros (an estimate) | 149.6 mW (an estimate, as for the base) | sign-off `power` |
| Leakage at TT | not a target; SLVT cells leak more | 2.626 mW | 2.628 mW | 2.632 mW | 2.628 mW | sign-off `power` |
| Static IR drop | 2% per rail (14 mV) | 5.42 mV (0.77%) on VDD, 5.03 mV on VSS (an estimate) | 5.57 mV (0.80%) on VDD, 5.24 mV on VSS (an estimate) | 5.80 mV (0.83%) on VDD, 5.58 mV on VSS (an estimate) | 5.43 mV (0.77%) on VDD (an estimate) | sign-off `ir` |
| SLVT share | at most 25% (the base keeps 10%) | 0% (LVT 28.0%, RVT 72.0%) | 0.12% | 0.53% | 0.09% | `make vt-share`; round reports |
| Table hit latency | at most 7 cycles | 6 | 6 | 6 | 6 | bench, `hit_latency` |
| Lookups per cycle | at least 1.99 | 2.00 | 2.00 | 2.00 | 2.00 | bench, `workload` |
| Prefetches per cycle | at least 0.99 | 1.00 | 1.00 | 1.00 | 0.9993 | bench, `workload` |
| Size | about 61,600 cells at FILTER_ENTRIES 24 (first planned at 50,000) | 61,336 after synthesis (55,657 without buffers and ties), 68,280 placed and routed | 68,280 | 68,280 | 62,570 synthesized (sign-off's count); placed and routed not counted in run pg4 | the flow's synthesis report (run p14; sign-off's `record` counts 61,316 synthesized cells) |
| Coverage | 90% of lines and branches | 100% of lines, 100% of branches | the same RTL | the same RTL | 100% of lines, 100% of branches (patched RTL, run pg3) | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | the same RTL | the same RTL | 28 of 30, 20 of 20 (patched RTL, run pg3) | sign-off `mutants` |

## What is closed and what is open

Closed: the specification, interface specification, integration notes and
design review (the plan's two reviews and the page revision's); the full-size
RTL, frozen at commit cd1a778; the
self-checking testbench (fifteen runs, all passing), coverage and mutants,
which run in CI, and the two training runs carried as a change to a copy of
it (`make bench-changes`, also in CI); the constraints of both modes; the flow
from synthesis through scan, clock tree, global and detailed routing, the ECO
stage, fill, GDS and hand-off views on the frozen outline; the 1.0 GHz
revision's rounds and the 1.0667 GHz grade's round, which meet their periods
at SS by Vt swaps alone; the three levels' passing sign-off runs on the mended RTL (run
p15); and releases 1.0 and 1.1 on the first RTL.

Open:

- The three levels on the mended RTL come from two runs, p14 from a clean
  clone and p15 on p14's databases from the ECO stage on, and sign-off wrote
  their figures with `--record`. No release run with `--release` has been
  made on them; release 1.2 is open.
- The 1.0 GHz revision's margins are thin (+0.5 ps of setup at SS in the
  round, and +0.3 ps of hold at FF after 175 swaps were set back for hold),
  because round 1's passes stop once the extracted WNS is positive. The
  grade's round aims at +10 ps instead.
- The base's ECO stage lays every net again once it changes a connection,
  which took about 55 minutes on 14 threads in run p15, because a route that
  holds the other nets' wires stalls at spacing violations on M1 and M2
  (runs p15 and pg2). The clock tree builder left one register on a trunk
  net in run p14; the stage mends that after routing rather than the tree
  stage before it.
- The registers' clock arrivals spread over 153 ps at SS in p15. The
  balance works on branches and leaves the leaves inside a gate's subtree as
  built.
- Two mutants survive and no test can kill them. An inverted record write
  clock only moves a write half a cycle earlier, which only a same-row read at
  that edge could see, and that read finds nothing by rule. The filter's
  wrap-lane select, stuck at 1, selects the same line at 24 entries. The bar
  is met.
- The training runs are not in the released bench, so sign-off's bench,
  coverage, mutants and gate-level runs do not include them. They see the
  write only through its requests, and the buffer rounds depend on the write
  landing at k + 9 (run f1 lists what they do not reach).
- The DRC deck ran on 87 of the die's 435 windows, as the command chooses.
- Sizing with a reroute and useful skew at the leaves were not tried for the
  grade, since Vt swaps alone met it.
- The page revision (`bigfork_ipf_page`) is not signed off (run pg4 on
  p15's base). Sign-off's `clocks` fails on two registers' clock pins, one at
  132.1 ps of slew at TT and one 76.5 ps from the port registers' mean at SS,
  after the route stage and round 2 lay every net, clock nets included, again
  from new guides; the cause is not yet found. Both items stand in
  `signoff/pending`. The Vt share's fault case could not run on its database,
  which keeps the clock cells dont-touch (ODB-0368). Setup at SS (+9.7 ps) and
  hold at FF (+5.5 ps) pass. The whole-die route takes 1 h 14 min on 14
  threads and 35.5 GB, and round 2's reroute 1 h 8 min.
- Round 2 of the 1.0 GHz revision and the grade now lays every net again when
  it routes (commit 77ea958). Both levels' round 2 passed round 1's database
  through in run p15 and routed nothing, and they were not run again at that
  commit.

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
| `make signoff` | `signoff-base`, `signoff-1g0`, `signoff-1g067` and `signoff-page` (after both threshold revisions' rounds), each run to its end; prints the four levels' exit lines and fails if any fails; `SIGNOFF_RECORD=1` writes the figures to `runs/signoff.csv`, `SIGNOFF_RELEASE=1` runs `signoff run --release` |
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
