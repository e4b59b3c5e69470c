====================================================
p11: clean rebuild with the design rules mended late
====================================================

Run p11 is ``make signoff NUM_CORES=8 SIGNOFF_RECORD=1`` in a fresh clone of
commit 2d2ca9d with an empty build folder. It builds the base, its ECO round,
fill, GDS, hand-off views and sign-off, and the 1.0 GHz revision's rounds and
sign-off, in one make run. The RTL is the frozen RTL of commit 46b39fb.

The run was started at the end of one session and stopped with it during
global route. It was started again in the same clone with the same command;
every stage before global route had its stamp and was not run again, and
global route ran from its start. During detailed routing, commit 9ed43c6 was
pulled into the clone. Between the two commits only ``signoff/pending``, the
README, ``doc/eco.rst`` and records in ``runs/`` differ, so no stage's inputs
changed. ``signoff/pending`` lost both port-skew rows: the base's row had no
miss under it in trial p10s, and the revision's row named p7's register,
which p9's tree moved within 12.7 ps of the mean.

Change from p10
---------------

.. list-table::
   :header-rows: 1

   * - p10 figure
     - Change for p11
   * - two pins of ``net13746`` over the slew limit after routing (349.7
       and 346.6 ps, limit 320); global-route estimate 265.2 and 267.7 ps,
       beyond the 224 ps that ``repair_design`` keeps, because timing
       repair resized and buffered after it
     - the global-route stage runs ``repair_design`` again after timing
       repair, with the same slew and capacitance margins, and then
       updates the global route and legalizes (commit 2d2ca9d)

Stages
------

::

   synth: 61576 cells, 55758 without buffers and ties
   global_place: done in 1139 s
   cts: done in 1231 s
   4_1_cts: WNS 31.5 ps, TNS 0.0 ps at SS; WHS 9.0 ps, THS 0.0 ps at FF; WHS 18.5 ps at SS; cells 66265
   hold report: 1268 hold buffers, shift 848, functional 368, sram 52
   global_route: done in 3540 s
   global route: after repair, worst setup slack -2.2 ps at SS, worst hold slack 5.6 ps at FF
   5_1_global_route: WNS -2.2 ps, TNS -2.2 ps at SS; WHS 5.6 ps, THS 0.0 ps at FF; WHS 13.6 ps at SS; cells 67860
   hold report: 1549 hold buffers, shift 1055, functional 385, sram 109
   clock report: slow insertion 430 ps, skew 135 ps, port registers -10 to +12 ps (met); typical insertion 317 ps,
                 skew 102 ps, port registers -8 to +9 ps (met); fast insertion 254 ps, skew 85 ps, port registers -7 to +8 ps (met)

Through the tree stage p11 repeats p10 exactly. At global route the second
design-rule repair found 13 slew violations left by timing repair and
inserted 19 buffers on those 13 nets (``[INFO RSZ-0034] Found 13 slew
violations``, ``[INFO RSZ-0038] Inserted 19 buffers in 13 nets``). Setup and
hold on the estimates are unchanged (-2.2 ps at SS, +5.6 ps at FF), and the
design has 19 more cells than p10's. ``net13746`` is among them: the two far
loads, ``_087128_/A`` and ``place13746/A``, now hang on their own net,
``net17449``, driven by the new buffer ``wire17450`` (BUFx12f).

Detailed route took 14,979 s on eight threads (p10: 11,605 s on ten), with
26,746, 4,998, 4,429, 167, 7 and 0 violations after its passes (p10: 26,706,
5,141, 4,281, 163, 1, 0)::

   detail_route: done in 14979 s
   detailed route: 0 violations
   5_2_detail_route: WNS 12.8 ps, TNS 0.0 ps at SS; WHS -4.3 ps, THS -5.2 ps at FF; WHS 8.2 ps at SS; cells 67860
   limit violations: slew 0, capacitance 0
   clock report: slow insertion 404 ps, skew 155 ps, port registers -12 to +14 ps (met); typical insertion 299 ps,
                 skew 115 ps, port registers -8 to +10 ps (met); fast insertion 240 ps, skew 93 ps, port registers -7 to +8 ps (met)

.. list-table::
   :header-rows: 1

   * - Routed, on the extraction
     - p10
     - p11
   * - Pins over the slew limit at SS
     - 2 (349.7 and 346.6 ps, limit 320)
     - 0
   * - Setup at SS
     - +13.2 ps
     - +12.8 ps
   * - Hold at FF
     - -3.7 ps
     - -4.3 ps
   * - Cells
     - 67,841
     - 67,860
   * - Router violations after the last pass
     - 0
     - 0
   * - Port registers from the mean at SS
     - -12.2 to +12.7 ps
     - -12 to +14 ps

The slew miss is gone at its cause, before routing, for 0.4 ps of setup and
0.6 ps of hold at FF, which the ECO round's threshold swaps take back.

ECO round and finish
--------------------

The round of commit f687b5b (unchanged since p10) found no pin over the slew
limit, so it changed no footprint and left every route as it was::

   eco: before, WNS 12.8 ps, TNS 0.0 ps at SS; WHS -4.3 ps at FF, 8.2 ps at SS
   eco: after, WNS 12.8 ps, TNS 0.0 ps at SS; WHS 2.3 ps at FF, 8.2 ps at SS
   eco: 5 threshold swaps, 0 instances touched, routes unchanged
   eco: done in 1091 s
   finish: done in 149 s
   gds: done in 38 s

The 1.0 GHz revision
--------------------

``signoff-1g0`` started its rounds on p11's final database as soon as it was
written, beside the base's hand-off views and sign-off. At the 1.0 ns clock
the base reads 28.9 ps short at SS, as p10s did (28.5 ps)::

   eco 1g0: round 1, core_clk 1000.000000 ps, before, WNS -28.9 ps, TNS -297.5 ps at SS; WHS 2.3 ps at FF, 8.2 ps at SS
   eco 1g0: swap pass 1, WNS -2.1 ps, TNS -3.8 ps at SS; WHS 2.3 ps at FF, 8.2 ps at SS, SLVT 0.55%, 370 swaps
   eco 1g0: swap pass 2, WNS -1.3 ps, TNS -1.3 ps at SS; WHS 2.3 ps at FF, 8.2 ps at SS, SLVT 0.58%, 393 swaps
   eco 1g0: swap pass 3, WNS 1.2 ps, TNS 0.0 ps at SS; WHS 2.3 ps at FF, 8.2 ps at SS, SLVT 0.59%, 401 swaps
   eco 1g0: after 323 swaps back, WNS 1.2 ps, TNS 0.0 ps at SS; WHS 2.3 ps at FF, 8.2 ps at SS
   round 1: WNS 1.2 ps, TNS 0.0 ps at SS; WHS 2.3 ps at FF, 8.2 ps at SS; 300 Vt swaps, SLVT 0.11%; 0 instances added, 0 moved, 0 resized; 0 nets rerouted
   apply swaps: 300 swaps, 0 connected nets without a wire, as in the base
   round 2: WNS 1.2 ps, TNS 0.0 ps at SS; WHS 2.3 ps at FF, 8.2 ps at SS; 0 Vt swaps, SLVT 0.11%; 0 instances added, 0 moved, 0 resized; 0 nets rerouted

Round 1 ended after three passes, 1.2 ps past zero on the extraction, with
300 swaps kept. Round 2 found nothing failing and passed the database
through, so every wire and the extraction are the base's, and no instance was
added or moved.

Sign-off of the base
--------------------

``signoff run signoff/bigfork_ipf.toml -D flow=build/flow --out build/signoff/bigfork_ipf -j 4 --record``,
started by ``signoff-base`` once the hand-off views and the layout picture
were written, beside the revision's rounds and sign-off. Its last lines::

   PASS  electrical   13 of 13 items passed, 1837 s
   PASS  slack        36 of 36 items passed, 1843 s
   PASS  clocks       10 of 10 items passed, 3144 s
   PASS  drc          3 of 3 items passed, 3957 s
   PASS  mutants      2 of 2 items passed, 4014 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       1 of 1 items passed, 23 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=9606.8 wire_length_um=8.606e+05 power_mw=149.23 period_ns=1.0417 setup_slack_ns=0.014113 hold_slack_ns=0.002326 ...
   SIGNOFF PASS bigfork_ipf: 30 passed; not applicable: frozen, antenna, levels, record

Every other check passed as well: lock, rebuilt, size, structure, design,
crossings, placement, lvs, grid, rtl, equiv, coverage, bench, parasitics,
corners, power, routing, macros, ir, gatesim (24 of 24), exceptions,
constrained and sdc. ``record`` is not applicable because the run wrote its
figures (``--record``); they are committed in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - p7 and p7e (last whole sign-off before)
     - p11
   * - Verdict
     - SIGNOFF OPEN (clocks)
     - SIGNOFF PASS
   * - Setup at SS
     - +5.2 ps after 9 Vt swaps (-45.4 ps routed)
     - +14.1 ps (+12.8 ps routed, before the round)
   * - Hold at SS, TT, FF
     - +26.1, +15.7, +9.6 ps
     - +8.2, +10.2, +2.3 ps
   * - Worst port register from the mean
     - 62.8 ps at SS (limit 52.1)
     - 13.7 ps
   * - Register spread at SS
     - 145 ps
     - 154 ps
   * - Cells (placed and routed)
     - 78,825
     - 67,860
   * - Cell area
     - 10,337 um2
     - 9,607 um2
   * - Wire
     - 851 mm
     - 861 mm
   * - Power at TT
     - 149.4 mW
     - 149.2 mW
   * - IR drop on VDD
     - 5.49 mV
     - 5.38 mV
   * - DRC deck, stock markers not judged
     - 0, 50,291
     - 0, 53,796

Sign-off's setup at SS reads 1.3 ps better than the flow's own report on the
same database (+14.1 against +12.8 ps); the hold figures agree.

Sign-off of the revision ran beside the base's, with ``-j 4 --record``::

   PASS  slack        36 of 36 items passed, 1685 s
   PASS  clocks       10 of 10 items passed, 2736 s
   PASS  drc          3 of 3 items passed, 3948 s
   PASS  mutants      2 of 2 items passed, 4014 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: ... power_mw=152.88 period_ns=1 setup_slack_ns=0.002709 hold_slack_ns=0.002326 ... eco_touched_pct=0
   SIGNOFF PASS bigfork_ipf_1g0: 30 passed; not applicable: antenna, levels, faults, record

The revision's own checks that had reported when the session ended all
passed::

   PASS  equiv        6 of 6 items passed, 85 s      (round 1's database, --only equiv)
   vt-share: PASS SLVT 0.11% of 67860 cells (specification's limit 25%, base budget 25%), LVT 29.78% (20208), RVT 70.11% (47574), SLVT 78, 6_final.odb
   vt-share-fault: the check failed as it should
   outline: PASS die 146.394 x 287.280 um (42056.1 um2) ...
   frozen-layout: PASS as in the base: 9222 registers, 20 macros and 93015 special shapes of the supply nets; 6_final.odb against 6_final.odb
   frozen-layout-fault: the check failed as it should
   scan-shift: PASS 8 listed chains of 1141 to 1142 flops name each of the 9135 scan flops once ... (306 s, 6_final.v)

The read-back of the revision's hand-off views had not reported: its views
were being written when the session ended. Run e4 passed it on a trial base,
and run p11r, the release sign-off of these databases, passed it on p11's
(``p11r_release.rst``).

What failed or went unchecked
-----------------------------

* The run was not one uninterrupted command: it was stopped during global
  route and started again in the same clone (see above).
* The revision's hand-off read-back did not report in p11, so ``make
  signoff`` did not end, and its exit code for the revision is not known.
* ``signoff run --release`` did not run in p11. Run p11r ran it on both
  levels of p11's databases.
* Hold at FF is +2.3 ps in both levels, set by the ECO round's 2 ps floor.
