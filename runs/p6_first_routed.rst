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

The port registers sit at the 30 ps limit at SS. The registers' spread of
119 ps comes from the balance delaying branches up to the 90th percentile of
their means, and from a few late leaves behind clock gates.

Detailed routing
----------------

Detailed routing ran on eight threads. Its first three iterations left
25,564, 4,872 and 4,064 markers, mostly M2 end-of-line spacing as in p5, and
took about 22, 25 and 27 minutes, the first two beside a four-thread CI check.
The fourth stood at about 3,100 markers. The routed database, the ECO round, fill, GDS
and the sign-off run had not been reached at the commit that adds this record.

Not run: routed timing, DRC, LVS, IR drop and power by sign-off, gate-level
simulation, the hand-off views, and the scan shift simulation on the final
netlist. The scan shift simulation passed on the placed netlist (9,921 bits
out, 9,135 flops checked), and the four-state reset simulation passed on the
synthesized netlist.
