======================================================
p9: clean rebuild with the scan order and the fitted RC
======================================================

Run p9 is ``make signoff NUM_CORES=8 SIGNOFF_RECORD=1`` in a fresh clone with
an empty build folder, started at commit 92eba75. Every stage from synthesis
to detailed routing ran at that commit. Detailed routing left two pins over
the slew limit, which the ECO round of that commit did not judge, so we
stopped the run before its ECO stage, changed the round (commit 6e3aeff) and
let ``make signoff`` go on in the same clone from the ECO stage. The stages
before it hash the same inputs at both commits and did not run again.

The RTL is the frozen RTL of commit 46b39fb. Synthesis gave 61,576 cells, as
in p6 and p7.

Changes from p7
---------------

.. list-table::
   :header-rows: 1

   * - p7 figure
     - Change for p9
   * - port register 62.8 ps ahead of the mean at SS: the last flop of scan
       chain 6, on an early leaf by the record macros
     - the tree stage stitches each chain again leaf by leaf and ends it on
       leaves at the registers' mean (``p8_scan_order.rst``)
   * - 12,795 hold buffers, 11,598 of them on shift paths; global route 89
       minutes
     - the same scan order, and a 10 ps hold margin at global route from
       p7's measured 6 ps loss
   * - setup -45.4 ps extracted against +10.4 ps at global route
     - estimator on per-layer RC fitted to p7's extraction
       (``flow/wire_rc.tcl``)
   * - (p8) a gate hung on an SRAM clock buffer, 131 ps late
     - SRAM and delay buffers are no taps for other branches

Stages
------

::

   synth: 61576 cells, 55758 without buffers and ties
   cts: done in 616 s
   4_1_cts: WNS 31.5 ps, TNS 0.0 ps at SS; WHS 9.0 ps, THS 0.0 ps at FF; WHS 18.5 ps at SS; cells 66265
   hold report: 1268 hold buffers, shift 848, functional 368, sram 52
   global_route: done in 1994 s
   global route: before repair, worst setup slack -230.0 ps at SS, worst hold slack -10.0 ps at FF
   global route: after repair, worst setup slack -2.2 ps at SS, worst hold slack 5.6 ps at FF
   5_1_global_route: WNS -2.2 ps, TNS -2.2 ps at SS; WHS 5.6 ps, THS 0.0 ps at FF; cells 67841
   hold report: 1549 hold buffers, shift 1055, functional 385, sram 109
   detail_route: done in 7127 s
   [INFO DRT-0199]   Number of violations = 26706. / 5141. / 4281. / 163. / 1. / 0.
   5_2_detail_route: WNS 13.2 ps, TNS 0.0 ps at SS; WHS -3.7 ps, THS -4.3 ps at FF; slew 2 pins over

The tree stage's balance still hangs some late branches on nearer taps, and
one came out 52 ps late there. The global-route stage's own balance round
brought every branch within -10.0 to +17.1 ps of its target. Its repair
reached +37.6 ps of setup on the estimates, and after the repaired nets were
routed again the stage ended at -2.2 ps, on path L4 (``u_filter.candidate`` to
``pending_allocated``). Hold repair met a stuck shift endpoint at +3.2 ps of
its 10 ps margin and inserted 4 buffers.

Setup at extraction
-------------------

Extracted setup after detailed routing is +13.2 ps at SS, 15.4 ps better than
the global-route estimate. In p7 the extraction read 55.8 ps worse than the
estimate. Before the ECO round the routed database meets setup, as the
closure asked.

Clock tree
----------

The clock report (``scripts/clock_report.tcl``) on the routed database:

::

   slow     361.9  404.0  514.7  152.8   -38.7 -13.8   -12.2 +12.7  met   62.6  u_filter.g_entry[23].valid$_DFF_P_/CLK
   typical  266.9  299.2  380.7  113.8   -27.2  -6.2    -8.4  +9.0  met   58.8
   fast     213.9  240.7  306.0   92.2   -24.7  -2.5    -7.7  +7.1  met   57.5

Every port register lies within 12.7 ps of the registers' mean at every
corner (limit 52.1 ps). The registers still spread over 153 ps at SS, a
little more than p7's 145 ps, because the balance works on branches and the
leaves inside a gate's subtree are left as built. The spread now costs few
hold buffers. The worst clock pin slew is 58.8 ps at TT on the valid bit of
filter entry 23, against the limit of 60 ps.

ECO round
---------

The round of commit 6e3aeff read p9's routed database and extraction:

::

   eco: before, WNS 13.2 ps, TNS 0.0 ps at SS; WHS -3.7 ps at FF, 7.1 ps at SS; 2 pins over the slew limit
   eco: hold round 0, 2 cells to RVT, WNS 13.2 ps at SS; WHS 0.3 ps at FF, 7.1 ps at SS
   eco: slew round 0, 1 drivers to LVT, 2 pins over the slew limit
   eco: place13747 from BUFx6f_ASAP7_75t_L to BUFx8_ASAP7_75t_L for the slew at place13746/A
   eco: place13747 from BUFx8_ASAP7_75t_L to BUFx10_ASAP7_75t_L for the slew at place13746/A
   eco: after 3 threshold swaps, WNS 13.2 ps, TNS 0.0 ps at SS; WHS 0.3 ps at FF, 7.1 ps at SS; 0 pins over the slew limit
   eco: 1 instances touched, wires of 2 nets destroyed

The slew figure after the swaps is an estimate for the resized buffer's nets.
The detailed router then went over the whole die again for the two nets and
the nets of the swapped cells, and reported 401 violations after its first
pass. It was in its second pass (387 violations) when the session that ran it
ended, so p9 has no ECO database, GDS, sign-off run or own-check result. Its
build folder keeps the routed database for the next attempt.

What was not run
----------------

The placed timing reports (``make place-report``) are not part of
``make signoff`` and were not run for p9. The figures above are the stage
reports and clock and hold reports that ``make signoff`` makes.
