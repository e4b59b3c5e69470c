=====================================================
p12: clean rebuild of release 1.0 from an empty folder
=====================================================

Run p12 is ``make signoff NUM_CORES=14 SIGNOFF_JOBS=4`` in a clean clone of
commit 1df7933 (release 1.0), with an empty build folder, from 06:22 to
09:27, 3 h 05 min without a stop. It built both levels from synthesis to
GDS, with hand-off views, and signed both off::

   SIGNOFF PASS bigfork_ipf: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS bigfork_ipf_1g0: 31 passed; not applicable: antenna, levels, faults
   make signoff: bigfork_ipf, signoff exit 0, own checks exit 0
   make signoff: bigfork_ipf_1g0, signoff exit 0, own checks exit 0

Every own check passed and every fault case failed as it should. Every
stage's figure equals run p11's: placed cells 67,860, ``4_1_cts`` WNS +31.5 ps,
global route -2.2 ps after repair, detailed route 0 violations, the base's
ECO round 12.8 ps with 5 swaps, the 1.0 GHz revision's round 1 +1.2 ps with
300 swaps, and sign-off +14.1 and +2.7 ps setup at SS, +2.3 ps hold at FF,
149.2 and 152.9 mW (leakage 2.63 mW on both), IR drop 5.38 and 5.52 mV.

The stages took much less time than in p11 on eight threads: global place
535 s (1,139 s), clock tree 416 s (1,231 s), global route 1,535 s (3,540 s),
detailed route 3,664 s (14,979 s), and the base's ECO round 452 s.

The sign-off was run without ``--release`` and without ``--record``, so its
``record`` check compared the figures with ``runs/signoff.csv`` and passed.
