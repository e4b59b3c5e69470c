====
Runs
====

Each row is one run of the flow on the full-size design. Runs e1 and later
are the 1.0 GHz revision's ECO rounds on a base's routed database. Timing is setup at
SS (0.63 V, 100 C) with 5% OCV, 10% on the SRAM views and 30 ps of
uncertainty, reported at the 960 MHz period (1041.7 ps) and at the 1.0 GHz
revision's (1000 ps). Placed timing has ideal clocks and estimated wires;
from the clock tree on, timing uses the built tree, with wires estimated from
the placement or the global routes until the design is extracted. Hold is the
worst hold slack at FF. Cells are standard cells without the 20 macros. Area
is the standard-cell area from synthesis, and from p5 on the area at the last
stage reached.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - Cells (synth / placed)
     - Cell area (um2)
     - WNS 960 MHz (ps)
     - TNS 960 MHz (ns)
     - WNS 1.0 GHz (ps)
     - Hold
     - Overflow
     - DRC
     - Record
   * - p1
     - first full RTL, FILTER_ENTRIES 32
     - placed
     - 74,670 / 78,038
     - 8,702
     - not reported
     - not reported
     - -303.1
     - not run
     - not run
     - not run
     - ``p1_first_placement.rst``
   * - p2
     - as p1, front-end fixes from the bench
     - placed
     - 74,904 / 81,767
     - 9,242
     - -455.8
     - -890.3
     - -497.5
     - not run
     - not run
     - not run
     - ``p1_first_placement.rst``
   * - p3
     - L4 admission ends at pending registers, FILTER_ENTRIES 24, a clock
       gate for each filter and queue entry
     - placed
     - 63,877 / 66,419
     - 8,133
     - -84.6
     - -22.5
     - -110.6
     - not run
     - not run
     - not run
     - ``p3_l4_split.rst``
   * - p4
     - commit 3f9ecfa: two-entry L2 output buffer, two-stage training match
     - placed
     - 59,541 / 60,220
     - 7,720
     - -14.6
     - -0.40
     - -56.3
     - not run
     - not run
     - not run
     - ``p4_output_buffer.rst``
   * - p5
     - back half of commit 46b39fb (output slots, tag vectors), before the
       second review's changes
     - detailed route, stopped in its third iteration
     - 60,733 / 71,171 after global route
     - 9,696
     - -3.9 after global route (-33.2 placed)
     - -0.004 after global route
     - -74.9 placed
     - +8.3 ps after global route
     - 0
     - 3,932 markers when stopped
     - ``p5_first_clock_tree.rst``
   * - p6
     - commit 46b39fb, frozen RTL; keep-out on M1 to M7, new grid
     - detailed route (ECO round stopped twice)
     - 61,576 / 72,201
     - 9,812
     - -42.0 routed (+1.3 global route, -18.1 placed)
     - -0.87 routed
     - -59.8 placed
     - -15.8 ps routed
     - 0
     - 8
     - ``p6_first_routed.rst``
   * - p6r
     - p6's routed database, finished without the ECO round
     - GDS and a whole sign-off run (SIGNOFF FAIL)
     - 61,576 / 72,201
     - 9,812
     - -42.0
     - -0.87
     - not timed
     - -15.8 ps
     - 0
     - 8 (router), 0 (DRC deck)
     - ``p6_first_routed.rst``
   * - p7
     - frozen RTL of commit 46b39fb; flow of commit 2232ab6: macro columns
       apart, repair margins at global route, Vt-swap ECO round
     - GDS and a whole sign-off run from a clean checkout (``make signoff``)
     - 61,576 / 78,825
     - 10,337
     - -20.4 after the ECO round (-45.4 routed, +10.4 global route, -23.8
       placed)
     - -0.09 after the ECO round
     - -65.5 placed
     - +9.6 ps
     - 0
     - 0 (router)
     - ``p7_clean_rebuild.rst``
   * - p7e
     - p7's routed database, ECO round of commit 11cc32e (swap passes
       judged on the extraction)
     - GDS and a whole sign-off run
     - 61,576 / 78,825
     - 10,337
     - +5.2 after the ECO round
     - 0.0
     - not timed
     - +9.6 ps
     - 0
     - 0 (router)
     - ``p7_clean_rebuild.rst``
   * - p8t
     - p7's placed database; tree stage with the scan order by leaf, global
       route of commit 2ac8571 (fitted wire RC, 10 ps hold margin)
     - global route
     - 61,576 / 68,041
     - 9,573
     - +36.0 global route (+28.4 tree)
     - 0.0
     - not timed
     - +10.0 ps
     - not reported
     - not run
     - ``p8_scan_order.rst``
   * - p8
     - frozen RTL; flow of commit 2ac8571, from a clean checkout
     - stopped in global route: a gate hung on an SRAM clock buffer, 131 ps
       late
     - 61,576 / not reached
     - not reached
     - not reached
     - not reached
     - not timed
     - not reached
     - not reached
     - not run
     - ``p8_scan_order.rst``
   * - p9
     - frozen RTL; flow of commit 92eba75 from a clean checkout, ECO round
       of commit 6e3aeff
     - ECO round, rerouting one resized buffer's nets (not finished)
     - 61,576 / 67,841
     - 9,603
     - +13.2 routed before the ECO round (-2.2 global route, +31.5 tree)
     - 0.0 routed
     - not timed
     - -3.7 ps routed, +0.3 ps after the ECO swaps (estimate)
     - 0
     - 0 (router, before the ECO round)
     - ``p9_clean_rebuild.rst``
   * - p10
     - frozen RTL; flow of commit fbf7007 from a clean checkout, ECO round
       of commit f687b5b (routing window, hold 2 ps past zero)
     - ECO round, its reroute stopped in the first pass (236 violations at
       70%); trial p10s: the round without the upsizing, finish and sign-off
     - 61,576 / 67,841
     - 9,603
     - +13.2 routed (-2.2 global route, +31.5 tree), as p9
     - 0.0 routed
     - not timed
     - -3.7 ps routed, +3.0 ps after five RVT swaps
     - 0
     - 0 (router, before the ECO round)
     - ``p10_clean_rebuild.rst``
   * - p11
     - frozen RTL; flow of commit 2d2ca9d (design rules repaired again after
       timing repair at global route) from a clean checkout
     - whole ``make signoff``: base SIGNOFF PASS with every own check;
       revision SIGNOFF PASS, its own checks not reported
     - 61,576 / 67,860
     - 9,607
     - +12.8 routed and final (-2.2 global route, +31.5 tree)
     - 0.0
     - +2.7 sign-off of the revision (-28.9 base, +1.2 after round 1 in the
       rounds' report)
     - -4.3 ps routed, +2.3 ps after five threshold swaps
     - 0
     - 0 (router), 0 (DRC deck)
     - ``p11_clean_rebuild.rst``
   * - p11r
     - p11's databases; commit f549570 (no stage input changed)
     - whole ``make signoff`` with ``--release``: both levels SIGNOFF PASS,
       every own check of both passing, the revision's hand-off views
       written and read back
     - 61,576 / 67,860
     - 9,607
     - +14.1 sign-off
     - 0.0
     - +2.7 sign-off of the revision
     - +2.3 ps
     - 0
     - 0 (router), 0 (DRC deck)
     - ``p11r_release.rst``
   * - e1
     - base p7e's routed database; round 1 of commit 02f055c (one pass of
       Vt swaps)
     - round 1; round 2 sized and buffered, its reroute stopped from outside
       in the first iteration
     - 61,576 / 78,825 (78,867 in round 2)
     - 10,337
     - not timed
     - not timed
     - -16.1 after round 1 (TNS -0.05 ns); -36.5 before
     - +9.6 ps
     - not run
     - not run
     - ``e3_swap_passes.rst``
   * - e2
     - as e1, round 1 swapping back after each pass
     - round 1, stopped after its second pass
     - 61,576 / 78,825
     - 10,337
     - not timed
     - not timed
     - -20.6 (TNS -0.11 ns)
     - +9.6 ps
     - not run
     - not run
     - ``e3_swap_passes.rst``
   * - e3
     - as e1, round 1 of commit 5bfa2de (passes judged on the extraction)
     - both rounds (round 2 passed through), GDS and whole sign-off runs
       (SIGNOFF OPEN, clocks open, once recorded)
     - 61,576 / 78,825
     - 10,337
     - not timed
     - not timed
     - +22.3 (TNS 0)
     - +9.6 ps
     - 0
     - 0 (router), 0 (DRC deck)
     - ``e3_swap_passes.rst``
   * - e4
     - frozen RTL; base trial p10s, rounds of commit 1dde25b (round 1 as in e3)
     - both rounds (round 2 passed through), GDS, hand-off views read back;
       sign-off stopped after 19 checks (electrical fails on the base's slew
       pins)
     - 61,576 / 67,841
     - 9,603
     - not timed
     - not timed
     - +3.9 (TNS 0), -28.5 before the rounds
     - +3.0 ps
     - 0
     - 0 (router, as p10)
     - ``e4_rounds_on_p10s.rst``
   * - p12
     - frozen RTL; release 1.0 (commit 1df7933) from an empty folder, NUM_CORES=14
     - whole ``make signoff``, uninterrupted (3 h 05 min): both levels SIGNOFF
       PASS with every own check
     - 61,576 / 67,860
     - 9,607
     - +12.8 routed and final (-2.2 global route, +31.5 tree)
     - 0.0
     - +2.7 sign-off of the revision (+1.2 after round 1)
     - +2.3 ps
     - 0
     - 0 (router), 0 (DRC deck)
     - ``p12_clean_rebuild.rst``
   * - g0
     - frozen RTL; base p12 timed at 937.5 ps, measurement of commit 3421104
     - path classes of the base's failing endpoints, no change
     - 61,576 / 67,860
     - 9,607
     - not timed
     - not timed
     - -91.4 at 937.5 ps (TNS -29.2 ns, 1,457 endpoints)
     - +2.3 ps
     - 0
     - as p12
     - ``g0_measure_937ps.rst``
   * - g1
     - frozen RTL; base p12, round 1 of the 1.0667 GHz grade, commit 3421104
     - round 1 (5,322 Vt swaps, SLVT 1.38%), GDS, sign-off
     - 61,576 / 67,860
     - 9,607
     - not timed
     - not timed
     - +10.2 at 937.5 ps on the extraction (TNS 0)
     - +2.1 ps
     - 0
     - the base's wires
     - ``g1_round_1_1g067.rst``
   * - p13
     - frozen RTL; commit 38d8630 from an empty folder on a new machine,
       NUM_CORES=14
     - whole ``make signoff`` of three levels, uninterrupted (3 h 18 min):
       base and 1.0 GHz SIGNOFF PASS with ``--release``; the grade's
       ``routing`` rules item killed by the out-of-memory killer, every
       other item and own check passing
     - 61,576 / 67,860
     - 9,607
     - +12.8 routed and final (-2.2 global route); +14.1 sign-off
     - 0.0
     - +2.7 sign-off of the revision; +11.1 sign-off of the grade at 937.5 ps
     - +2.3 ps (+1.9 ps in the grade)
     - 0
     - 0 (router), 0 (DRC deck)
     - ``p13r_release.rst``
   * - p13r
     - p13's databases; commit 96d1b15 (no stage input changed)
     - ``make signoff`` with ``--release``, sign-offs one at a time: all three levels SIGNOFF PASS (31 passed each), every own check passing, 69 min
     - 61,576 / 67,860
     - 9,607
     - +14.1 sign-off
     - 0.0
     - +2.7 sign-off of the revision; +11.1 sign-off of the grade at 937.5 ps
     - +2.3 ps (+1.9 ps in the grade)
     - 0
     - 0 (router), 0 (DRC deck)
     - ``p13r_release.rst``
   * - pg1
     - page revision: the frozen RTL with ``eco/page/rtl.patch``, five versions (B committed)
     - the logic ECO's checkpoint on p13's final database: cone of 789 cells placed and buffered, not sized, not routed; bench 15 of 15 on the patched RTL, 0 of 12 runs on the frozen RTL
     - 63,376 synthesized (version B) / not placed
     - not measured
     - -435.1 at the unit's ``run_next`` on placement estimates (+71.6 in the base on the same estimates)
     - not measured
     - not measured
     - not measured
     - not routed
     - not routed
     - ``pg1_page_checkpoint.rst``
   * - pg2
     - page revision, patch version B; pg1's placed round, three routes by ``eco/page/route.tcl``
     - route of only the changed nets given up; route keeping the clock wires stopped at 244 violations; every net laid again (0 violations), fill, GDS, whole sign-off: FAIL on setup at SS and slew, every own check passing
     - 63,356 / 68,896
     - 9,701
     - -186.6 sign-off (-187.2 in the flow's report)
     - -5.9
     - not timed
     - +1.0 ps at FF
     - 0
     - 0 (router), 0 (DRC deck)
     - ``pg2_page_route.rst``
   * - p14
     - mended RTL; commit cd1a778 from an empty folder on a new machine, NUM_CORES=14
     - whole ``make signoff`` to GDS and both revisions' rounds (2 h 22 min); sign-offs stopped (``--record`` with ``--release``); again with ``--record``: the 1.0 GHz revision's sign-off failed ``clocks`` on one clock pin at 63.8 ps at TT (limit 60); stopped
     - 61,336 / 68,280
     - 9,624
     - +1.2 routed (+23.6 global route)
     - 0.0
     - +4.8 in the 1.0 GHz round; +10.0 at 937.5 ps in the grade's round
     - +2.0 ps at FF
     - 0
     - 0 (router)
     - ``p14_training_fix.rst``
   * - p15
     - mended RTL; p14's databases, commits 0c1ad65 to e287b5e
     - the base's ECO stage moves the register's clock pin to a leaf buffer; held wires stalled at 436 violations, so every net laid again (0 violations); rounds, fill, GDS, sign-off of three levels with ``--record``: SIGNOFF PASS on all three, every own check passing
     - 61,336 / 68,280
     - 9,624
     - +16.6 final; +17.2 sign-off
     - 0.0
     - +0.5 in the 1.0 GHz round, +2.1 sign-off; +8.5 sign-off of the grade at 937.5 ps
     - +3.4 ps (+3.0 ps in the grade)
     - 0
     - 0 (router), 0 (DRC deck)
     - ``p14_training_fix.rst``
   * - pg3
     - page revision on the mended RTL; p14's and p15's bases
     - bench, coverage and mutants pass; cone of 771 cells regenerated; round and checkpoint (+1.0 ps on ``run_next``, placement estimates); route with repair on the global routes reached -33.1 ps at SS there on p14's base, stopped when the base changed
     - 62,590 / not routed
     - not measured
     - -33.1 global route, after repair
     - -0.3
     - not timed
     - +10.0 ps at FF, global route
     - not measured
     - not routed
     - ``pg3_page_mended.rst``
   * - pg4
     - page revision on the mended RTL; p15's base, commits b8942cb and 77ea958
     - round, whole-die route with repair (0 violations), threshold rounds at 1041.7 ps (81 swaps; round 2 with held wires stalled at 361 violations, then every net laid again, 0), fill, GDS, sign-off with ``--record``: SIGNOFF FAIL on ``clocks`` alone (clock pin slew 132.1 ps at TT, port skew 76.5 ps at SS)
     - 62,570 / not counted
     - 9,792 (sign-off)
     - -58.7 global route after repair; -46.5 routed; +7.1 final; +9.7 sign-off
     - 0.0
     - not timed
     - +5.5 ps at FF
     - 0
     - 0 (router), 0 (DRC deck)
     - ``pg4_page_routed.rst``

From p4 on, the placed report holds ``scan_en`` at 0, as the func mode of
sign-off does. Earlier reports left it free, so p1 to p3 also contain
``scan_en`` paths at the functional period. Those were not the worst paths in
p1 to p3, whose worst paths are quoted in their records.
