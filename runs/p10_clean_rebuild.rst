==========================================================
p10: clean rebuild of both levels, ECO reroute in a window
==========================================================

Run p10 is ``make signoff NUM_CORES=10 SIGNOFF_RECORD=1`` in a fresh clone
of commit fbf7007 with an empty build folder. It builds the base, its ECO
round, fill, GDS, hand-off views and sign-off, and the 1.0 GHz revision's
rounds and sign-off, in one make run.

During detailed routing, commit f687b5b was pulled into the clone. It changes
only ``flow/eco.tcl`` (the hold rounds aim 2 ps past zero), ``eco/eco.mk``
(the revision's hand-off read-back among its own checks) and
``doc/eco.rst``. The ECO stage had not started, so it hashed and ran the
script of f687b5b, and every stage before it has the same inputs at both
commits. make had read its makefiles at fbf7007, so the run's
``signoff-1g0`` did not include the revision's hand-off read-back, which was
run afterwards in the same clone with ``make handoff-check-1g0``.

The RTL is the frozen RTL of commit 46b39fb. The flow through detailed
routing is the flow of run p9 (commit 92eba75), and so are the results:
the same cell counts, slack and router violations at every stage. Only the
thread count differs (10 against 8).

Changes from p9
---------------

.. list-table::
   :header-rows: 1

   * - p9 figure
     - Change for p10
   * - the ECO round's detailed route went over the whole die for one
       upsized buffer: 401 violations after its first pass, about 20
       minutes a pass, not finished
     - only the nets within 5 um of a touched instance keep their guides;
       every other net keeps its wires as fixed shapes
       (``flow/eco_route.tcl``)
   * - hold after the round's two RVT swaps +0.3 ps at FF, on estimates
     - the hold rounds swap until both corners keep 2 ps
   * - the revision's round 1 was proved equivalent by hand
     - ``make equiv-1g0-round-1`` in ``make signoff-1g0``
   * - the two levels' sign-off ran one after the other
     - two make jobs: the base's sign-off beside the revision's rounds

Stages
------

::

   synth: 61576 cells, 55758 without buffers and ties
   cts: done in 1083 s
   4_1_cts: WNS 31.5 ps, TNS 0.0 ps at SS; WHS 9.0 ps, THS 0.0 ps at FF; WHS 18.5 ps at SS; cells 66265
   hold report: 1268 hold buffers, shift 848, functional 368, sram 52
   global_route: done in 3194 s
   global route: before repair, worst setup slack -230.0 ps at SS, worst hold slack -10.0 ps at FF
   global route: after repair, worst setup slack -2.2 ps at SS, worst hold slack 5.6 ps at FF
   5_1_global_route: WNS -2.2 ps, TNS -2.2 ps at SS; WHS 5.6 ps, THS 0.0 ps at FF; cells 67841
   hold report: 1549 hold buffers, shift 1055, functional 385, sram 109

The tree stage and global route took 1,083 s and 3,194 s against p9's 616 s
and 1,994 s. For about half an hour of them a CI trial ran beside the run on
the same machine.
   detail_route: done in 11605 s
   [INFO DRT-0199]   Number of violations = 26706. / 5141. / 4281. / 163. / 1. / 0.
   5_2_detail_route: WNS 13.2 ps, TNS 0.0 ps at SS; WHS -3.7 ps, THS -4.3 ps at FF; WHS 7.1 ps at SS; cells 67841

The tree stage, global route and detailed route took 1,083 s, 3,194 s and
11,605 s, against p9's 616 s, 1,994 s and 7,127 s at 8 threads on another
machine. For about half an hour of the first two a CI trial ran beside the
run on the same machine; detailed routing ran alone.

The clock report on the routed database equals p9's: port registers -12.2 to
+12.7 ps at SS, -8.4 to +9.0 at TT and -7.7 to +7.1 at FF from the
registers' mean (limit 52.1 ps), registers spread over 152.8 ps at SS, and
the worst clock pin slew 58.8 ps at TT (limit 60).

ECO round
---------

The round of commit f687b5b read the routed database and its extraction:

::

   eco: before, WNS 13.2 ps, TNS 0.0 ps at SS; WHS -3.7 ps at FF, 7.1 ps at SS; 2 pins over the slew limit
   eco: swap pass 0, 0 swaps, extracted WNS 13.2 ps at SS
   eco: hold round 0, 5 cells to RVT, WNS 13.2 ps at SS; WHS 3.0 ps at FF, 7.1 ps at SS
   eco: slew round 0, 1 drivers to LVT, 2 pins over the slew limit
   eco: place13747 from BUFx6f_ASAP7_75t_L to BUFx8_ASAP7_75t_L for the slew at place13746/A
   eco: place13747 from BUFx8_ASAP7_75t_L to BUFx10_ASAP7_75t_L for the slew at place13746/A
   eco: after 6 threshold swaps, WNS 13.2 ps, TNS 0.0 ps at SS; WHS 3.0 ps at FF, 7.1 ps at SS; 0 pins over the slew limit
   eco: 1 instances touched, wires of 2 nets destroyed
   eco route: 1306 nets within 5.0 um of 1 touched instances keep their guides, 67940 nets keep their wires as fixed shapes

With the hold floor, five RVT swaps took hold at FF from -3.7 to +3.0 ps.

The routing window did not make the reroute cheap. Pin access still ran over
the whole die (6 min 20 s), and the first pass still visited every worker:
it had reached 70% after 28 minutes, at 34 GB, with 236 violations. The 1,306
nets whose guides touch the window include long nets that cross the whole
die, and laying them again among 67,940 fixed nets made new violations far
from the buffer. The run was stopped there, since the pass and the passes
that its violations would need could not end, with the final stages and both
sign-off runs after them, within the session.

What the window teaches: the router's cost per pass on this design does not
fall with the number of nets that it may lay, and a window chosen by guides
takes in long nets. A footprint change after routing costs at least one
whole pass (about 30 to 40 minutes here) and its clean-up passes.

The slew miss at its cause
--------------------------

The two pins over the limit are loads of net ``net13746``, which the
placement stage's repair buffer ``place13747`` (BUFx6f, RVT in the routed
database) drives at (83, 109) um. Eight of its ten loads lie within 36 um of
it; the other two, ``_087128_/A`` (XOR2x2) at (82, 223) and
``place13746/A`` (BUFx2) at (87, 206), lie about 100 um north. Read in a
session of its own on the routed database:

::

   Wire capacitance: 41.77 fF, pin capacitance 5.10-6.94 fF
   _087128_/A    320.00  349.74  -29.74 (VIOLATED)
   place13746/A  320.00  346.56  -26.56 (VIOLATED)
   placement-estimate slew place13746/A: 141.4 ps; _087128_/A: 143.5 ps

The placement estimate reads these slews at 41% of their extraction. On the
global-route database, read in another session, the estimate is 265.2 ps at
``place13746/A`` and 267.7 ps at ``_087128_/A``: inside the limit, but beyond
the 30% margin (224 ps) that the global-route stage's ``repair_design``
keeps. That repair runs before the stage's timing repair, which resized and
buffered after it. The net's guides hold 75.8 um of M3 and 58.1 um of M5,
its vertical layers, for the run north to the two far loads.

Commit 2d2ca9d makes the global-route stage repair the design rules
again after timing repair, with the same margins, so that such a net is
mended before routing and no footprint changes after it.

Trial p10s: the round without the upsizing
-------------------------------------------

To judge the rest of p10 within the session, its routed database was taken
through the same round with the upsizing loop turned off (a copy of
``flow/eco.tcl`` in a scratch folder, not committed), then through
``flow/finish.tcl``, ``flow/gds.sh`` and ``signoff run`` in a folder of its
own. It keeps the two slew misses by design, so it cannot pass; it shows what
else p10 would meet.

Its round made the six threshold swaps of p10's round (five RVT swaps for
hold, the slew net's driver to LVT) and changed no footprint:

::

   eco: after 6 threshold swaps, WNS 13.2 ps, TNS 0.0 ps at SS; WHS 3.0 ps at FF, 7.1 ps at SS; 2 pins over the slew limit
   eco swaps: 6 applied, 0 connected nets without a wire, as in 5_2_detail_route

``signoff run signoff/bigfork_ipf.toml -D flow=... -j 6`` on that database,
as far as it had run when the session's records were written (3,117 s):

::

   PASS  lock, rebuilt, size, design, structure, crossings, equiv, coverage, placement, grid, bench,
         lvs, rtl, parasitics, corners, slack (36 of 36), power, macros, gatesim (24 of 24), ir,
         exceptions, constrained, sdc, routing (5 of 5), drc (3 of 3)
   N/A   frozen, antenna
   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 2 pins over; worst _087128_/A 0.3333 ns (at most 0.32), place13746/A 0.3301 ns (at most 0.32)
         fail slew/shift/SS: the same two pins
   FAIL  clocks       10 of 11 items passed
         fail pending/*: nothing fails under the pending row bigfork_ipf:clocks: remove the row

The run ended after 3,157 s with these last lines:

::

   PASS  mutants      2 of 2 items passed, 3157 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   ERROR faults       0 of 1 items passed, 5 s
         error floorplan_moved: the command fails without the fault: [ERROR ORD-0007] .../p10s/flow/3_4_placed.odb does not exist.
   FAIL  record       17 of 18 items passed, 0 s
         fail cell_area_um2: 9603.2, recorded as 10337 (within 207)
   SIGNOFF FAIL bigfork_ipf (not signed off): 27 passed; failed: clocks, electrical, faults, record; not applicable: frozen, antenna, levels

``faults`` needs the placed database, which the trial's folder does not hold,
and ``record`` compares with p7's recorded cell area, which the smaller tree
of p9 and p10 no longer has. A run with ``--record`` writes the new figure.
Neither is a miss of the design.

What it shows:

* Setup and hold pass in both modes at SS, TT and FF with the swaps of the
  round, which took hold at FF 2 ps past zero.
* ``clocks`` passes every item: the port skew that p7 missed is met by
  sign-off on p9's and p10's tree. The only miss in that check is the stale
  pending row, which this commit removes from ``signoff/pending``.
* The slew miss is the only miss seen, and it is the one that commit 2d2ca9d
  mends before routing.

The project's own checks on p10s (``make -k scan-shift four-state vt-share
outline FLOW_BUILD=...``) pass: scan shift through the final netlist (8
chains, 9,135 flops, 341 s), four-state reset (40 s), Vt share (SLVT 0%, LVT
29.56%, RVT 70.44% of 67,841 cells) and outline (die 146.394 x 287.280 um,
42,056.1 um2). The hand-off views were not written for p10s.
