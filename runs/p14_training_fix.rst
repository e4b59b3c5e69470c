==============================================================
p14 and p15: the three levels built again on the mended RTL
==============================================================

Commit cd1a778 mended two faults of the training unit in the RTL: a training
write now takes any cycle in which no lookup wants its bank, and each record
macro has its own useful-bit request, so that the training queue takes up to
six arrivals a cycle. The bench runs that show both faults are recorded in
run f1. Every level carries this RTL, so the base was built again from
synthesis, and both revisions' rounds ran again on its final database. The
machine had been replaced, so no database of an earlier run was there.

p14: the build
--------------

Run p14 built commit cd1a778 from a clean clone, with an empty build folder
and an empty HOME, in one ``make signoff NUM_CORES=14 SIGNOFF_RECORD=1
SIGNOFF_RELEASE=1``, from 23:35 to 01:58 (2 h 22 min). Every stage ran to
its end:

.. list-table::
   :header-rows: 1

   * - Stage
     - p14
     - p13
   * - synthesis
     - 69 s, 61,336 cells (55,657 without buffers and ties)
     - 72 s, 61,576 cells (55,758)
   * - global place
     - 437 s
     - 512 s
   * - clock tree
     - 612 s; +12.9 ps at SS, 1,690 hold buffers
     -
   * - global route
     - 1,257 s; -211.8 ps before repair, +23.6 ps after
     - 1,295 s; -2.2 ps after repair
   * - detailed route
     - 3,552 s, 0 violations; +1.2 ps at SS, +2.0 ps hold at FF
     - 4,248 s; +12.8 ps
   * - the base's ECO stage
     - nothing to repair
     - five Vt swaps for hold
   * - 1.0 GHz round 1
     - 762 s; +4.8 ps with 249 swaps, SLVT 0.13%
     - +1.2 ps with 300 swaps, SLVT 0.11%
   * - 1.0667 GHz round 1
     - 828 s; +10.0 ps with 1,473 swaps, SLVT 0.42%
     - +10.2 ps with 5,322 swaps, SLVT 1.38%

The routed base has 68,280 cells (9,624 um2; LVT 28.0%, RVT 72.0%) and
eight scan chains of 1,161 to 1,162 flops (9,292 scan flops). Every own
check of all three levels passed, each fault case failing as it should.

The three sign-offs stopped at once::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

since ``--record`` and ``--release`` cannot be combined. ``make signoff``
was started again with ``SIGNOFF_RECORD=1`` alone on p14's databases; every
stage's inputs were unchanged. The 1.0 GHz revision's sign-off then passed
every item but one::

   FAIL  clocks       8 of 10 items passed, 804 s
           fail slew/func/TT: 63.782 ps (at most 60), u_front.u_training.data[181]$_DFF_P_/CLK; 1 of 9294 pins over
           fail slew/shift/TT: 63.782 ps (at most 60), u_front.u_training.data[181]$_DFF_P_/CLK; 1 of 9294 pins over
   SIGNOFF FAIL bigfork_ipf_1g0 (not signed off): 28 passed; failed: clocks

The clock tree is the base's in all three levels, so the same pin fails in
each. The flow's own clock report had shown it (``slew max 64.0 ps`` at TT,
66.7 ps at SS) without a limit to judge it by. The run was stopped there.

Diagnosis
---------

The register hangs on net16150, a trunk net of the training unit's gated
data clock driven by a BUFx16f repair buffer, beside the eight leaf buffers
that the net feeds. Every other register of the 256-bit row capture sits on
one of those leaves. In a session on p14's final database, swapping the
trunk's driver to SLVT moved the pin from 64.0 to 62.8 ps at TT, so the slew
comes from the wire, and no threshold or drive of that one buffer mends it.
The next worst clock pin reads 48.2 ps.

The base's ECO stage (``flow/eco.tcl``) now finds register clock pins over
60 ps at the slow or fast corner (the stage loads no typical view, and those
corners' clock slews are the larger) and moves each to the nearest buffer
that its own clock net feeds, which puts it one level down like its
neighbours. The stage then takes its routed path.

p15: the ECO stage with the clock move
--------------------------------------

p15 ran ``make signoff NUM_CORES=14 SIGNOFF_RECORD=1`` in the same clone at
each commit below, from p14's databases up to the detailed route.

* At 0c1ad65 the stage stopped at once: ``findInst`` does not find a name
  with the timer's escapes. Commit ee90e39 takes the instance from the
  timer.
* At ee90e39 the resizer stopped with ``EST-0104`` (inconsistent parasitics
  state) in the threshold swaps, which followed the move. Commit 833391f
  makes the move after the swaps.
* At 833391f the stage ran::

     eco: before, WNS 1.2 ps, TNS 0.0 ps at SS; WHS 2.0 ps at FF, 3.8 ps at SS; 0 pins over the slew limit, 1 clock pins over 60.0 ps
     eco: swap pass 0, 1 swaps, extracted WNS 11.9 ps at SS
     eco: hold round 0, 1 cells to RVT, WNS 11.9 ps at SS; WHS 3.0 ps at FF, 3.8 ps at SS
     eco: u_front.u_training.data\[181\]$_DFF_P_/CLK (66.7 ps) moved to clknet_leaf_0_u_front.u_training.data_clock
     eco: after 2 threshold swaps, WNS 11.9 ps, TNS 0.0 ps at SS; WHS 3.0 ps at FF, 3.8 ps at SS; 0 pins over the slew limit
     eco: 1 instances touched, wires of 6 nets destroyed
     eco route: 1084 nets within 5.0 um of 1 touched instances keep their guides, 68598 nets keep their wires as fixed shapes

  The detailed route, which walks the whole die with the held wires as fixed
  shapes, took about 10 minutes a pass and went from 472 violations to 436
  in two passes, almost all of them metal spacing on M1 (170) and M2 (247).
  That is the stall that the page revision met with held wires, so the run
  was stopped. Commit e287b5e lays every net again from its guides
  whenever the stage routes.

At e287b5e the stage laid every net again from its guides: 28,017 violations
after the first pass, 0 after the sixth, in about 55 minutes on 14 threads::

   eco: after, WNS 16.6 ps, TNS 0.0 ps at SS; WHS 3.2 ps at FF, 3.3 ps at SS; 1 instances touched, 0 violations

The flow's clock report on the final database reads 48.5 ps of clock slew at
TT at worst. The rounds then ran on the new base (``doc/eco.rst``, section
Runs on base p15), and the three sign-offs, taking turns at eight jobs,
passed::

   SIGNOFF PASS bigfork_ipf: 29 passed; not applicable: lock, frozen, antenna, levels, record
   SIGNOFF PASS bigfork_ipf_1g067: 29 passed; not applicable: lock, antenna, levels, faults, record
   SIGNOFF PASS bigfork_ipf_1g0: 29 passed; not applicable: lock, antenna, levels, faults, record

``lock`` is not applicable in a clone outside the workspace, and ``record``
wrote each level's figures to ``runs/signoff.csv`` rather than compare them.

The clone was pulled to f6110ef while the revisions' sign-offs ran, so their
own checks read the moved model. The run ended after 2 h 34 min::

   make signoff: bigfork_ipf, signoff exit 0, own checks exit 2
   make signoff: bigfork_ipf_1g0, signoff exit 0, own checks exit 0
   make signoff: bigfork_ipf_1g067, signoff exit 0, own checks exit 0

The base's exit 2 is the scan shift and four-state compile failure above;
``make -k scan-shift scan-shift-fault four-state four-state-fault`` then passed
in the same clone (9,292 flops hold their expected bit; 646 edges with no
unknown control output; both fault cases failed as they should).

Its own scan shift and four-state checks failed to compile, since the clock
gate model that the bench changes had added to ``tb/models`` (commit cdb4534)
clashed with the kit's cell model, which those checks read beside every file
of that folder. Commit f6110ef moved the model to ``tb/changes``, and both
checks, run again in the same clone, passed, and each fault case failed as it
should.

Figures
-------

Sign-off's figures of run p15 (``build/signoff/LEVEL/report.json``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, 1041.7 ps
     - 1.0 GHz revision, 1000 ps
     - 1.0667 GHz grade, 937.5 ps
   * - setup at SS
     - +17.2 ps
     - +2.1 ps
     - +8.5 ps
   * - hold at SS, TT, FF
     - +7.1, +5.8, +3.4 ps
     - +7.1, +5.8, +0.3 ps
     - +7.1, +5.8, +3.0 ps
   * - clock pin slew at TT
     - 48.4 ps
     - 48.4 ps
     - 48.4 ps
   * - port register skew at SS
     - 22.5 ps
     - 22.5 ps
     - 22.5 ps
   * - power at TT (macros)
     - 149.3 mW (124.8 mW)
     - 152.9 mW (127.4 mW)
     - 158.9 mW (131.7 mW)
   * - leakage at TT
     - 2.626 mW
     - 2.628 mW
     - 2.632 mW
   * - IR drop, VDD and VSS
     - 5.42, 5.03 mV
     - 5.57, 5.24 mV
     - 5.80, 5.58 mV
   * - wire
     - 846 mm
     - 846 mm
     - 846 mm
   * - mutants, coverage
     - 28 of 30, 20 of 20; 100%, 100%
     - the same RTL
     - the same RTL

Setup, hold, power and IR drop rest on the macros' typical-only views and are
estimates. The 1.0 GHz revision's hold at FF, +0.3 ps, is the thinnest margin
of the three.

Not run
-------

No run with ``--release`` was made on these databases, and no single run from
an empty folder covers the final scripts: p14 built everything up to the
detailed route at cd1a778, and p15 reran the ECO stage and all that follows
at e287b5e. The page revision was not routed on this base (run pg3).

