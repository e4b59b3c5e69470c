===============================================
e4: the 1.0 GHz rounds on a base with p9's tree
===============================================

Run e4 takes the revision's rounds, unchanged since e3, to the final database
of trial p10s (``runs/p10_clean_rebuild.rst``), the first base with the clock
tree of p9: scan chains stitched by clock leaf, 1,549 hold buffers and 67,841
cells instead of p7e's 78,825. It is ``make signoff-1g0`` at commit 1dde25b (round 1 as in e3, round 2 with the routing window of commit fbf7007)
with ``ECO_BASE`` and ``ECO_BUILD`` set to folders of the trial and
``NUM_CORES=4``, run beside the global and detailed route of p11. p10s keeps the base's
two slew misses, so e4 can judge the rounds but not pass sign-off.

Rounds
------

At the 1.0 ns clock the base reads 28.5 ps short, 8 ps less than p7e, since
p9's tree left it +13.2 ps at 960 MHz against p7e's +5.2 ps::

   eco 1g0: round 1, core_clk 1000.000000 ps, before, WNS -28.5 ps, TNS -319.7 ps at SS; WHS 3.0 ps at FF, 7.1 ps at SS
   eco 1g0: swap pass 1, WNS -3.7 ps, TNS -10.3 ps at SS; WHS 3.0 ps at FF, 7.1 ps at SS, SLVT 0.46%, 313 swaps
   eco 1g0: swap pass 2, WNS -1.3 ps, TNS -2.4 ps at SS; WHS 3.0 ps at FF, 7.1 ps at SS, SLVT 0.50%, 339 swaps
   eco 1g0: swap pass 3, WNS -0.4 ps, TNS -0.5 ps at SS; WHS 3.0 ps at FF, 7.1 ps at SS, SLVT 0.51%, 347 swaps
   eco 1g0: swap pass 4, WNS 3.9 ps, TNS 0.0 ps at SS; WHS 3.0 ps at FF, 7.1 ps at SS, SLVT 0.54%, 364 swaps
   eco 1g0: after 284 swaps back, WNS 3.9 ps, TNS 0.0 ps at SS; WHS 3.0 ps at FF, 7.1 ps at SS
   round 1: WNS 3.9 ps, TNS 0.0 ps at SS; WHS 3.0 ps at FF, 7.1 ps at SS; 286 Vt swaps, SLVT 0.12%; 0 instances added, 0 moved, 0 resized; 0 nets rerouted
   round 2: WNS 3.9 ps, TNS 0.0 ps at SS; WHS 3.0 ps at FF, 7.1 ps at SS; 0 Vt swaps, SLVT 0.12%; 0 instances added, 0 moved, 0 resized; 0 nets rerouted

The first pass gained 24.8 ps, and the next three gained the last 7.6 ps
together. The worst paths after each pass were not read in this run. The passes stop once the extracted WNS is
positive, so the round ends 3.9 ps past zero and not at the 25 ps that each
pass aims at. Round 2 found nothing failing and passed the database through,
so every wire and the extraction are p10s's. Round 1 took 2,879 s on four
threads beside p11's global route.

.. list-table::
   :header-rows: 1

   * - Figure
     - e3 (base p7e)
     - e4 (base p10s)
   * - WNS at SS before the rounds
     - -36.5 ps
     - -28.5 ps
   * - TNS at SS before the rounds
     - -482.4 ps
     - -319.7 ps
   * - Swap passes
     - 2
     - 4
   * - WNS at SS after round 1
     - +22.3 ps
     - +3.9 ps
   * - Hold at FF
     - +9.6 ps
     - +3.0 ps (the base's)
   * - Vt swaps kept
     - 425
     - 286
   * - SLVT share
     - 0.11%
     - 0.12%
   * - Instances added or moved
     - 0
     - 0

Sign-off and own checks
-----------------------

``signoff run signoff/bigfork_ipf_1g0.toml`` with ``-j 4`` passed lock,
rebuilt, design, size, structure, crossings, placement, equiv, frozen, grid,
lvs, coverage, power, bench, macros, rtl, parasitics, slack (36 of 36 at
1.0 ns, both modes, SS, TT and FF) and corners. ``electrical`` failed on the
base's two slew pins (333.4 and 330.2 ps at SS, limit 320). The run was then
stopped from outside to keep memory for the router (4.6 GB free), so gatesim,
IR drop, exceptions, constrained, clocks, sdc, routing, DRC, mutants, goals,
faults and record did not report, and e4 has no verdict.

The own checks of ``make signoff-1g0``, run afterwards one at a time:

::

   PASS  equiv        6 of 6 items passed, 85 s      (round 1's database, --only equiv)
   vt-share: PASS SLVT 0.12% of 67841 cells (specification's limit 25%, base budget 25%), LVT 29.76% (20190), RVT 70.12% (47571), SLVT 80, 6_final.odb
   vt-share-fault: the check failed as it should
   outline: PASS die 146.394 x 287.280 um (42056.1 um2) ...
   scan-shift: PASS 8 listed chains of 1141 to 1142 flops name each of the 9135 scan flops once ... (270 s, 6_final.v)
   frozen-layout: PASS as in the base: 9222 registers, 20 macros and 93015 special shapes of the supply nets
   frozen-layout-fault: the check failed as it should
   timing model: bigfork_ipf_1g0_slow.lib, core_clk period 1000.0 ps, mean register clock arrival 380.5 ps
   timing model: bigfork_ipf_1g0_typical.lib, core_clk period 1000.0 ps, mean register clock arrival 284.7 ps
   timing model: bigfork_ipf_1g0_fast.lib, core_clk period 1000.0 ps, mean register clock arrival 230.8 ps
   handoff-check: sdc: bigfork_ipf_1g0_func.sdc read alone: core_clk at 1000.0 ps; at SS, setup slack 3.9 ps, hold slack 7.1 ps
   handoff-check: sdc: bigfork_ipf_1g0_shift.sdc read alone: scan_clk at 10000.0 ps; at FF, setup slack 4687.1 ps, hold slack 7.4 ps
   handoff-check: PASS bigfork_ipf_1g0: views complete, LEF and Liberty timed in a top at SS (core_clk 1000.0 ps), GDS keep-out free, SDCs stand alone

This is the first time the revision's own hand-off views were built from a
database that its rounds wrote, and read back. The functional SDC read alone
on the revision's netlist and SPEF gives the rounds' figures (+3.9 ps setup
at SS), and the top's four paths time at SS with the 1.0 ns clock. The clock
insertion in the slow model runs from 327.8 to 501.7 ps.

What e4 shows for the revision on a base with p9's tree: round 1's Vt swaps
alone close 1.0 GHz at SS with 0.12% SLVT and no instance added or moved, so
the 4% bound is not approached, and hold stays the base's. The margin is
smaller than e3's (+3.9 against +22.3 ps). The revision's remaining misses on
p10s are the base's slew pins, which it inherits, and the checks that the
stopped run did not reach.
