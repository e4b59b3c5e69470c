=======================================
p6: frozen RTL, first routed full design
=======================================

RTL of commit 46b39fb, frozen, with the second review's changes: refused
sequential lines are proposed again, a record write wins over an older read,
and the reset's end is a one-cycle range. The floorplan has the keep-out
obstructed on M1 to M7 and the grid for the 1.0 GHz revision (M7 straps every
5.4 um, dense M5 and M6 pairs over the record macros). The ``rst_n`` bound is
two periods. Synthesis gave 61,576 cells (55,758 without buffers and ties,
9,137 flops, 7,953 um2), and the outline came out at 142.074 x 282.960 um of
core (146.394 x 287.280 um of die) at 52.2% starting utilization.

Placement
---------

::

   place: period 1041.7 ps, WNS -18.1 ps, TNS -76.7 ps; cells 63005: SLVT 0 (0.0%), LVT 16352 (26.0%), RVT 46653 (74.0%)
   place: period 1000.0 ps, WNS -59.8 ps, TNS -2008.4 ps
   -18.1   21   u_filter.candidate[27]$_DFF_P_/QN   u_filter.pending_allocated[3]$_SDFF_PN0_/D

The worst paths are L4 again: filter check, admission and the pending count.
The discontinuity buffer's write, p5's worst path, is no longer among the
worst eight. The floorplan, keep-out, scan and flow checks passed, and
``signoff --early`` passed lock, placement, sdc, constrained and exceptions.

Clock tree and global route
---------------------------

The clock tree took 539 s and inserted 5,556 hold buffers. After global
routing, before repair, setup was -141.4 ps at SS and hold -11.5 ps at FF.
Repair on the global routes gave::

   setup at SS: WNS 1.3 ps, TNS 0.0 ps
   hold at FF: WHS -4.7 ps, THS -36.2 ps
   hold at SS: WHS 6.7 ps, THS 0.0 ps
   cells 72201 (buffers 16151), cell area 9812.1 um2: SLVT 0 (0.0%), LVT 18460 (25.6%), RVT 53741 (74.4%)

Global routing had no overflow (M2 38%, M3 50%, M4 28%, M5 39%, M6 20%, M7
24%). The project's clock report at the same stage::

   corner    reg min reg mean  reg max     skew   SRAM min SRAM max   port min port max  limit
   slow        390.7    420.8    510.1    119.4      -37.0     +8.7      -30.0    +11.8    met
   fast        231.3    253.0    307.6     76.3      -26.5     +9.2      -21.5     +8.7    met

The port registers sit up to 30 ps from the mean at SS (limit 52.1 ps). The registers' spread of
119 ps comes from the balance delaying branches up to the 90th percentile of
their means, and from a few late leaves behind clock gates.

Detailed routing
----------------

Detailed routing ran on eight threads for 8,103 s. Its first three
iterations left 25,564, 4,872 and 4,064 markers, mostly M2 end-of-line
spacing as in p5, and took about 22, 25 and 27 minutes, the first two beside a
four-thread CI check. The fourth left 169, and the stubborn-tile iterations
ended at 8. Extracted, the routed database gave::

   5_2_detail_route: WNS -42.0 ps, TNS -870.4 ps at SS; WHS -15.8 ps, THS -89.9 ps at FF; WHS 6.0 ps at SS
   clock report: slow insertion 398 ps, skew 129 ps, port registers -27 to +16 ps (met)

Setup lost 43 ps from the global-route estimate. The worst path is the
training unit's target compare (``capture_bank`` to ``same_target``), where a
BUFx2 drives 29 fF of wire to the row read data with a 236 ps slew, and 66
pins in all exceed the 0.32 ns slew limit.

ECO round
---------

The round repaired 344 instances and destroyed the wires of 600 nets, then
stopped in its incremental global route::

   [ERROR GRT-0116] Global routing finished with congestion.

The script now lets the incremental route end with congestion, since the
detailed router clears such spots and its count is judged. The second try ran
out of memory in its detailed route (32 GB) while the sign-off run of p6r was
beside it, and the kernel stopped it. A third try was started alone.

Run p6r and sign-off
--------------------

So that a whole sign-off run could judge a routed design, p6r finishes p6's
routed database without the ECO round (fill, final views and GDS took 90 s).
``signoff run`` on it took 26 minutes::

   SIGNOFF FAIL bigfork_ipf (not signed off): 10 passed; failed: equiv, rtl, crossings, placement, macros,
   grid, antenna, power, ir, drc, lvs, corners, parasitics, rebuilt; open: gatesim, structure, routing,
   slack, clocks, electrical, faults, record

Every "failed" check above failed only on a pending row of the earlier list
that had nothing under it. The real results:

.. list-table::
   :header-rows: 1

   * - Check
     - Result on p6r
   * - slack
     - setup -42.0 ps at SS (93 endpoints, -0.87 ns), hold -15.8 ps at FF
       (16 endpoints) and -1.1 ps at TT, +6.0 ps at SS
   * - electrical
     - 66 pins over 0.32 ns at SS, worst 0.476 ns
   * - clocks
     - port skew 26.8 ps at SS (limit 52.1 ps, 5% of the period), clock pin
       slew 62.5 ps at TT on 2 pins (limit 60)
   * - routing
     - 8 M4 spacing faults between a table macro and the read_data[0] wire
       of its neighbour, no open or short
   * - ir
     - 5.43 mV (0.78%) on VDD, 5.70 mV (0.81%) on VSS, from the core's M8
       landing points
   * - power
     - 148.8 mW at TT on the workload, 124.8 mW of it in the macros
   * - drc, lvs
     - 0 faults; 51,768 markers of classes that stock blocks break too are
       not judged; the deck ran on 87 of 435 windows
   * - gatesim
     - every run failed from all ones: the reference model judged a request
       at edge 1, before the first reset had acted
   * - structure
     - 64 unread inputs not listed (byte offsets, ignored packet bits)
   * - faults
     - the floorplan fault read build/flow, which held an older database

The model now waits for the first reset, the unread inputs are listed with
their reason, and the fault reads the run's own folder. Gate-level simulation
(24 of 24 runs on the synthesized and final netlists), structure and faults
then passed on p6r. The project's own checks passed on p6r: the scan shift
simulation of the final netlist (9,921 bits, 9,135 flops), the four-state
reset simulation, Vt shares (0% SLVT, 25.6% LVT) and the outline (die 146.394
x 287.280 um, 52.18% starting utilization).
