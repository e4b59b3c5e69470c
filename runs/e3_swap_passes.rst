=========================================================
e1 to e3: Vt-swap passes judged on the extraction at 1.0 GHz
=========================================================

Runs e1 to e3 take the routed database of base run p7e (copied to a folder of
their own) through the 1.0 GHz revision's rounds with ``NUM_CORES=4``. At the
1.0 ns clock the base reads, on its own SPEF::

   eco 1g0: round 1, core_clk 1000.000000 ps, before, WNS -36.5 ps, TNS -482.4 ps at SS; WHS 9.6 ps at FF, 26.1 ps at SS

47 endpoints fail, the worst on the L4 admission (``u_filter.pending_allocated[2]``).

Cause
-----

Round 1 as committed before (run e1) made one pass of Vt swaps. The resizer
ended it at +4.0 ps, but the SPEF read after it gave -16.3 ps::

       final |       0 |     221 |        0 |      0 |     0 |    +0.0% |    3.951 | ... |      1 | u_filter.pending\[179\]$_SDFF_PN0_/D
   eco 1g0: after setup swaps, WNS -16.3 ps, TNS -52.7 ps at SS; WHS 9.6 ps at FF, 26.1 ps at SS, SLVT 0.28%

The resizer times the nets of each cell that it swaps on global-route
estimates, while the rest of the design keeps the extraction. On these paths
the estimates read about 20 ps fast, as in the base's own ECO round of p7
(+5.2 ps against -20.4 ps). Run e2 aimed the swaps 25 ps past zero and
swapped cells back after every pass, but the swaps back were judged on the
same estimates and undid real slack::

   eco 1g0: swap pass 1, 388 swaps back, WNS -25.0 ps, TNS -131.0 ps at SS; ... SLVT 0.02%, 297 swaps
   eco 1g0: swap pass 2, 381 swaps back, WNS -20.6 ps, TNS -112.0 ps at SS; ... SLVT 0.01%, 161 swaps

e2 was stopped after its second pass.

Fix
---

Round 1 of commit 5bfa2de swaps with the 25 ps margin, reads the SPEF after
each pass and goes on while the extracted WNS gains. It swaps back once, after
the passes, and keeps the swaps back only if the SPEF read after them shows no
new or larger miss. Run e3::

   eco 1g0: swap pass 1, WNS -12.6 ps, TNS -27.5 ps at SS; WHS 9.6 ps at FF, 26.1 ps at SS, SLVT 0.51%, 401 swaps
   eco 1g0: swap pass 2, WNS 22.2 ps, TNS 0.0 ps at SS; WHS 9.6 ps at FF, 26.1 ps at SS, SLVT 0.65%, 509 swaps
   eco 1g0: after 423 swaps back, WNS 22.3 ps, TNS 0.0 ps at SS; WHS 9.6 ps at FF, 26.1 ps at SS
   apply swaps: 425 swaps, 0 connected nets without a wire, as in the base
   round 2: WNS 22.3 ps, TNS 0.0 ps at SS; WHS 9.6 ps at FF, 26.1 ps at SS; 0 Vt swaps, SLVT 0.11%; 0 instances added, 0 moved, 0 resized; 0 nets rerouted

Round 2 found nothing to repair and passed round 1's database through, so
every wire and the base's extraction are kept.

.. list-table::
   :header-rows: 1

   * - Figure
     - base p7e at 1.0 ns
     - e1, round 1
     - e2, stopped
     - e3, rounds 1 and 2
   * - WNS at SS
     - -36.5 ps
     - -16.1 ps
     - -20.6 ps
     - +22.3 ps
   * - TNS at SS
     - -482.4 ps
     - -51.6 ps
     - -112.0 ps
     - 0
   * - WHS at FF
     - +9.6 ps
     - +9.6 ps
     - +9.6 ps
     - +9.6 ps
   * - Vt swaps
     - 0
     - 185
     - 161
     - 425
   * - SLVT share
     - 0%
     - 0.05%
     - 0.01%
     - 0.11% (86 cells)
   * - added, moved, resized
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0

Sign-off of e3
--------------

``signoff run signoff/bigfork_ipf_1g0.toml -D flow=build/flow_1g0_e3 -D
base=build/base_p7e`` took 25 minutes::

   SIGNOFF FAIL bigfork_ipf_1g0 (not signed off): 28 passed; failed: clocks, record; not applicable: lock, antenna, levels, faults

Equivalence with the base's synthesized netlist, ``[frozen]``, slack in both
modes at SS, TT and FF (setup +22.3 ps at SS, hold +9.6 ps at FF), DRC, LVS,
IR drop (5.72 mV on VDD, 5.60 mV on VSS) and the goal ``eco_touched_pct`` (0)
passed. The worst setup path is now ``u_front.u_lookup.fetch_line[30]`` to a
training target, no longer L4.

* ``clocks`` fails on the base's port skew: ``u_usefulness.g_macro[2].lookup[20]``
  is 62.8 ps ahead of the port registers' mean at SS and 51.3 ps at TT,
  against 5% of the 1.0 ns period (50 ps). The revision keeps the base's clock
  tree, so the fix comes with the base.
* ``record`` failed because ``runs/signoff.csv`` had no row for the revision.

``make eco-1g0`` from p7e, run again into ``build/flow_1g0``, gave the same
425 swaps and the same netlist. ``signoff run ... --record`` on it wrote the
revision's 17 figures to ``runs/signoff.csv`` and gave::

   SIGNOFF OPEN bigfork_ipf_1g0 (not signed off): 28 passed; open: clocks; not applicable: lock, antenna, levels, faults, record

The project's own checks on e3 passed: Vt share (SLVT 0.11%), outline, scan
shift through the revision's netlist, and the frozen layout (9,222 registers,
20 macros and 93,015 supply shapes as in the base), with the fault cases of
the Vt share and the frozen layout failing as they should.

e3's round 1 ran under make, which was stopped from outside once the round's
session had written its swap list. The swap list was applied, and round 2 and
the GDS were run, by the same commands by hand.
