=======================================================
p8: scan chains by clock leaf, fitted wire RC, port skew
=======================================================

Run p7 ended with one port register 62.8 ps ahead of the registers' mean at SS
(limit 52.1 ps), 12,795 hold buffers, and a global route of 89 minutes. We
took p7's placed database through a trial of the new tree stage and global
route (p8t), and then started a whole rebuild from a clean checkout (p8),
which we stopped at global route for a fault of the tree stage.

Port skew
---------

The register that missed, ``u_usefulness.g_macro[2].lookup[20]``, is on no
I-cache port path. It is the last flop of scan chain 6 and drives
``scan_out[6]``, which makes it a port register. The stitch stage orders each
chain by location before the tree exists, so the chain ended wherever its
strip ended, here beside the record macros on an early leaf of the gated event
clock. Every other port register lay within 30 ps of the mean.

::

   p7  slack max output setup scan_out[6]  u_usefulness.g_macro[2].lookup[20]$_DFF_P_/QN
   p7  slow  port min -62.8  port max +9.6  (6_final, extracted)

The tree stage now stitches each chain again after the tree is built
(``flow/scan_order.tcl``), and starts and ends it on the leaf nearest the
registers' mean latency in its first and last quarter.

Hold buffers
------------

``scripts/hold_report.tcl`` follows each hold buffer to the pin that it serves
and takes the worst hold path at FF through that pin. On p7's tree stage:

::

   hold report: 6351 hold buffers, shift 5821, functional 389, sram 141
   shift free -> free                                            462
   functional port -> free                                       349
   shift u_front.u_training.u_gate_data.u_icg -> free            194
   shift u_usefulness.u_event_gate.u_icg -> free                 191

Nine in ten served a shift path, between two flops of one chain on different
leaves or gates. Chains stitched by location changed leaf at nearly every
link. Reordered, a chain keeps its flops and runs leaf by leaf, so p8t's eight
chains change leaf 1,091 times in 9,127 links. The functional and SRAM hold
buffers stay: most functional ones are on input ports, whose minimum delay is
short of the tree's insertion.

Wire RC
-------

Setup lost 56 ps from global route (+10.4 ps) to extraction (-45.4 ps) in
p7. We fitted per-layer R and C to p7's routed nets and their extraction
(``make wire-rc``, ``scripts/fit_wire_rc.py``, 19,636 nets of 5 um or more).
The platform prices M7 at 0.147 fF/um and the fit gives 0.207 fF/um, mostly
coupling. Router detours are not the cause: the global routes are 15% longer
in all than the detailed ones. On the worst path (L4), the estimate with the
fitted RC reads +3.4 ps against -45.4 ps extracted (+52.5 ps with the
platform's), so the fit closes about half the gap. The rest is the coupling of
two long M6 and M7 nets, which a figure per layer cannot follow, so the
global-route setup margin stays at 45 ps. The hold margin at global route
falls from 20 to 10 ps, since hold at FF lost 6 ps from the estimate to the
extraction in p7.

p8t: trial on p7's placement
----------------------------

p8t ran the tree stage with the scan order but without the fitted RC, which
was wired in while it ran, and then the global route of commit 2ac8571 with
it, on 6 threads beside other jobs. The reports were run on the fitted RC.

::

   scan order: chain 6, 1142 flops on 273 leaves, ends at +0.0 and -0.0 ps from the registers' mean
   4_1_cts: WNS 28.4 ps, TNS 0.0 ps at SS; WHS 3.5 ps, THS 0.0 ps at FF; cells 66782
   global route: before repair, worst setup slack -118.5 ps at SS, worst hold slack -8.6 ps at FF
   global route: after repair, worst setup slack 36.0 ps at SS, worst hold slack 10.0 ps at FF

.. list-table::
   :header-rows: 1

   * - Figure
     - p7
     - p8t
   * - hold buffers at the tree stage
     - 6,351 (5,821 shift)
     - 1,391 (847 shift)
   * - hold endpoints at global route, before repair
     - 5,995
     - 204
   * - hold buffers after global route
     - 12,795
     - 1,597 (983 shift)
   * - cells after global route
     - 78,825
     - 68,041
   * - global route runtime
     - 89 min (8 threads)
     - 34 min (6 threads)
   * - setup at SS after global route (estimate)
     - +10.4 ps (platform RC)
     - +36.0 ps (fitted RC)
   * - hold at FF after global route (estimate)
     - +15.6 ps
     - +10.0 ps
   * - port registers from the mean at SS, tree stage
     - -45.5 to +8.3 ps
     - -8.7 to +7.8 ps
   * - port registers from the mean at SS, global route
     - -57.0 to +10.4 ps
     - -9 to +11 ps
   * - register spread and insertion at SS, global route
     - 122.8 ps, 438.7 ps
     - 123 ps, 449 ps
   * - register spread and insertion at FF, global route
     - 76.2 ps, 259.5 ps
     - 76 ps, 264 ps

The register spread did not change, since the branches are balanced as
before and the leaves inside a gate's subtree are not. It now costs few hold
buffers.

p8: clean checkout, stopped
---------------------------

p8 was ``make signoff NUM_CORES=8 SIGNOFF_RECORD=1`` at commit 2ac8571 from a
clean clone. The fitted RC changed the placement, and the tree stage's
balance then hung the gate of training step group 0 (288 registers) on the
buffer of a table macro's clock pin, in its round for late branches. The
branch came out 131 ps late and the registers spread over 162 ps at SS:

::

   clock balance: round 0, target 430.6 ps, branches -137.3 to +71.5 ps, registers at 408.4 ps, 14 late and 265 early of 330
   clock balance: round 1, target 430.6 ps, branches -173.5 to +135.1 ps, registers at 424.3 ps, 0 late and 182 early of 330
   clock report: slow insertion 406 ps, skew 162 ps, port registers -12 to +6 ps (met)

The SRAM buffers and the delay buffers each drive one branch and are sized for
it, so they are no longer taps for other branches (commit 92eba75). We
stopped p8 during global route and started p9 from a clean checkout.
