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
