=====================================
p4: output buffer and training split
=====================================

RTL of commit 3f9ecfa. ``l2_req_ready`` now only pops a two-entry output
buffer, the unissued count and the queue head are decided from registered
state, and the training miss match takes two stages. Synthesis gave 59,541
cells (54,072 without buffers and ties, 8,964 flops, 7,720 um2 of standard
cells). The outline came out at 141.21 x 282.96 um of core (145.53 x 287.28 um
of die), 51.9% starting utilization and 52.7% placed.

The first report of this run left ``scan_en`` free, as the placement stages
do so that shift paths get repaired too. Its worst paths were all from
``scan_en`` to the scan-enable pins at the functional period (-84.8 ps), which
the func mode of sign-off removes by holding ``scan_en`` at 0. The report now
holds it at 0, which gives::

   place: period 1041.7 ps, WNS -14.6 ps, TNS -401.2 ps; cells 60220: SLVT 0 (0.0%), LVT 16244 (27.0%), RVT 43976 (73.0%)
   place: period 1000.0 ps, WNS -56.3 ps, TNS -2152.7 ps
   -14.6    8    u_reset_sync.second_stage$_DFF_P_/QN   u_usefulness.g_macro[3].valid[88]$_SDFF_PN0_/D

.. list-table::
   :header-rows: 1

   * - Figure
     - p3
     - p4
   * - synthesized cells
     - 63,877
     - 59,541
   * - WNS at 1041.7 ps
     - -84.6 ps (``l2_req_ready``)
     - -14.6 ps (internal reset)
   * - WNS at 1000 ps
     - -110.6 ps
     - -56.3 ps
   * - LVT share
     - 25.3%
     - 27.0%

Placed timing is now within the gate of 5% of the period (-52 ps) at 960 MHz.
The worst paths are the synchronous reset, from the second synchronizer flop
to about 9,000 reset inputs through the buffer tree that repair_design built.
The record valid bits in the southeast corner are the farthest. This path
repeats every cycle, so it is real. Timing repair after the clock tree is the
first fix to try; a registered copy of the reset for each unit is the next,
and would move the reset edges of the specification.

Not run: timing repair, clock tree, routing, hold. The ``l2_req_ready`` and
training paths of p3 no longer appear among the worst 20. Global placement
took 1,192 s.
