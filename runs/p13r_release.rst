=================================================================
p13 and p13r: release 1.1, three levels from an empty build folder
=================================================================

Run p13 built commit 38d8630 from a clean clone, with an empty build folder
and an empty HOME, in one ``make signoff NUM_CORES=14 SIGNOFF_JOBS=4
SIGNOFF_RELEASE=1``, from 15:02 to 18:20 (3 h 18 min) without a stop. The
machine had been replaced since run p12, so no database of an earlier run
was there. Run p13r then ran ``make signoff NUM_CORES=14 SIGNOFF_JOBS=8
SIGNOFF_RELEASE=1`` in the same clone, pulled to commit 96d1b15, on p13's
databases. Between the two commits only ``Makefile`` and ``eco/eco.mk``
differ, which no stage hashes, so every stage reported ``inputs unchanged``
and p13r was the three sign-offs with ``--release`` and every own check.

p13: the build, and a sign-off that ran out of memory
-----------------------------------------------------

p13 built the base from synthesis to GDS, both revisions' rounds and every
level's hand-off views. Every stage's figure equals run p12's, which equal
p11's: 67,860 placed cells, global route -2.2 ps after repair, detailed route
0 violations, the base's ECO round +12.8 ps with 5 swaps, the 1.0 GHz
revision's round 1 +1.2 ps with 300 swaps, and the grade's round 1 +10.2 ps
with 5,322 swaps (SLVT 1.38%), the same as run g1.

.. list-table::
   :header-rows: 1

   * - Stage
     - p13, 14 threads
     - p12, 14 threads
   * - synthesis
     - 72 s
     -
   * - global place
     - 512 s
     - 535 s
   * - clock tree
     - 391 s
     - 416 s
   * - global route
     - 1,295 s
     - 1,535 s
   * - detailed route
     - 4,248 s
     - 3,664 s
   * - the base's ECO round
     - 518 s
     - 452 s
   * - 1.0 GHz round 1, beside the grade's
     - 1,158 s
     - 984 s
   * - 1.0667 GHz round 1, beside the 1.0 GHz one
     - 943 s
     - (1,057 s in g1, at 4 threads, alone)

Once the base's final database existed, ``make signoff`` ran the base's
hand-off and sign-off beside both revisions' rounds, and then the three
sign-offs side by side at four jobs each::

   SIGNOFF PASS bigfork_ipf: 31 passed; not applicable: frozen, antenna, levels
   signoff exit 0, own checks exit 0                      (the base)
   SIGNOFF PASS bigfork_ipf_1g0: 31 passed; not applicable: antenna, levels, faults
   signoff exit 0, own checks exit 0                      (the 1.0 GHz revision)
   SIGNOFF FAIL bigfork_ipf_1g067 (not signed off): 30 passed; failed: routing; not applicable: antenna, levels, faults
   signoff exit 1, own checks exit 0                      (the grade)

The grade's ``routing`` check failed on its ``rules`` item with ``openroad
exited with -9``: the kernel's log shows the out-of-memory killer ending an
``openroad.bin`` of 8.7 GB at 17:46, while the three sign-offs and the
revisions' own checks shared the machine's 47 GB. Every other item of the
grade passed (``inside``, ``opens``, ``shorts`` and ``top_layer`` of the same
check among them), and so did every own check of the grade: round 1's
equivalence, Vt share and its fault case, outline, scan shift through its
netlist, frozen layout and its fault case, and the hand-off read-back.

Commit 96d1b15 makes the levels' ``signoff run`` take turns through a lock
(``flock`` on ``build/signoff/.serial``), at eight jobs each, while the rounds
and own checks still run side by side. One sign-off at eight jobs was the
setting of the grade's sign-off at commit 3421104, which passed.

p13r was started at 18:16, while p13 was still running the 1.0 GHz
revision's own checks, in the same clone. Its ``make signoff`` removes the
levels' exit files when it starts, so p13's closing summary read no exit
file for the base and printed ``bigfork_ipf, no sign-off, not built``; the
base's own line, printed when its sign-off ended at 17:58, is the one above.
p13's last own checks ended at 18:20 and passed, before p13r's first
sign-off reached its own checks.

p13r: the release sign-off
--------------------------

p13r ran from 18:16 to 19:25 (69 minutes). The sign-offs took turns in the
order 1.0 GHz revision, grade, base, about 22 minutes each at eight jobs,
each level's own checks running beside the next sign-off::

   SIGNOFF PASS bigfork_ipf_1g0: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS bigfork_ipf_1g067: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS bigfork_ipf: 31 passed; not applicable: frozen, antenna, levels
   make signoff: bigfork_ipf, signoff exit 0, own checks exit 0
   make signoff: bigfork_ipf_1g0, signoff exit 0, own checks exit 0
   make signoff: bigfork_ipf_1g067, signoff exit 0, own checks exit 0

The grade's ``routing`` check passed whole (``rules``: 0 violations). With
``--release`` the ``record`` check compared every level's figures with
``runs/signoff.csv`` and passed every item, 18 on the base and 19 on each
revision: 16 figures of the base and 17 of each revision within 2%, every one
equal. The ``SIGNOFF PARTIAL`` lines in the log are the
revisions' ``--only equiv`` runs on round 1's databases, which passed
(6 of 6 items each).

Every own check passed, and every fault case failed as it should: on the
base, four-state reset, Vt share, outline, scan shift and the four hand-off
cases; on each revision, Vt share (a database with a third of its cells in
SLVT) and frozen layout (a moved register and a cut strap). Each
revision's hand-off views were read back::

   handoff-check: PASS bigfork_ipf: views complete, LEF and Liberty timed in a top at SS (core_clk 1041.7 ps), GDS keep-out free, SDCs stand alone
   handoff-check: PASS bigfork_ipf_1g0: views complete, LEF and Liberty timed in a top at SS (core_clk 1000.0 ps), GDS keep-out free, SDCs stand alone
   handoff-check: PASS bigfork_ipf_1g067: views complete, LEF and Liberty timed in a top at SS (core_clk 937.5 ps), GDS keep-out free, SDCs stand alone

Figures
-------

Sign-off's figures, equal in p13 and p13r where both have them
(``build/signoff/LEVEL/report.json``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, 1041.7 ps
     - 1.0 GHz revision, 1000 ps
     - 1.0667 GHz grade, 937.5 ps
   * - setup at SS
     - +14.1 ps
     - +2.7 ps
     - +11.1 ps
   * - hold at SS, TT, FF
     - +8.2, +10.2, +2.3 ps
     - +8.2, +10.2, +2.3 ps
     - +4.3, +6.2, +1.9 ps
   * - port register skew at SS (limit)
     - 13.7 ps (52.1 ps)
     - 13.7 ps (50.0 ps)
     - 13.7 ps (46.9 ps)
   * - power at TT on the workload
     - 149.2 mW
     - 152.9 mW
     - 159.0 mW
   * - of it in the macros (estimate)
     - 124.8 mW
     - 127.4 mW
     - 131.7 mW
   * - leakage at TT
     - 2.627 mW
     - 2.628 mW
     - 2.645 mW
   * - static IR drop, VDD and VSS
     - 5.38, 5.12 mV
     - 5.52, 5.34 mV
     - 5.75, 5.69 mV
   * - cells resized by Vt swap, added, moved
     - (5 in the base's round)
     - 300, 0, 0
     - 5,322, 0, 0
   * - SLVT share
     - 0%
     - 0.11%
     - 1.38%
   * - wire length, router violations, DRC deck
     - 860,595 um, 0, 0
     - the base's
     - the base's

The grade leaks 0.7% more than the base: its 935 SLVT cells and 3,596 more
LVT cells add 0.018 mW at TT, small beside the 2.6 mW of the whole block.
Of its 9.7 mW over the base, 6.9 mW is the macros' power at the higher
frequency (an estimate) and 0.8 mW the clock tree's.

What failed or went unchecked
-----------------------------

* p13's sign-off of the grade failed on memory, not on the design, and the
  make run as a whole failed. The fix is a change to how ``make signoff``
  schedules the sign-offs; p13r ran the sign-offs only, on p13's databases,
  not a second build from an empty folder.
* p13r was started before p13 had finished, in the same clone (see above).
* The grade's recovery step and hold margin are as in run g1
  (``g1_round_1_1g067.rst``).
