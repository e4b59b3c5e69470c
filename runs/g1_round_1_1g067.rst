=====================================================
g1: round 1 of the 1.0667 GHz grade, Vt swaps only
=====================================================

Run g1 is ``make eco-1g067 NUM_CORES=4`` at commit 3421104 on base run p12's
final database, after the measurement of run g0 (``g0_measure_937ps.rst``).

Method
------

Round 1 (``eco/1g067/round_1.tcl``) starts neither the router nor the
resizer, so every swap is timed on the base's extraction of the same wires.
The 1.0 GHz revision's round swapped through the resizer, which times a
swapped cell's nets on global-route estimates about 20 ps fast, and stopped
at the first positive figure. Here each pass takes every cell of the worst
path to each endpoint under the aim one flavour faster at once (LVT alone in
the first pass), and the timer then finds the next worst paths. A recovery
step tries swapped cells with 30 ps to spare one flavour slower, and a hold
step sets back every swapped cell of a path under 2 ps of hold with the scan
enable free and keeps it there. The round aims at +10 ps at SS, because
sign-off extracts the wires again and read 1.3 and 1.5 ps more slack than
the flow's extraction on the base and on the 1.0 GHz revision. It stops on
the aim, on the round's SLVT ceiling of 22%, or when a pass gains less than
0.5 ps of WNS and 1% of TNS.

Log
---

::

   eco 1g067: round 1, core_clk 937.500000 ps, before, WNS -91.4 ps, TNS -29213.0 ps at SS; WHS 2.3 ps at FF, 8.2 ps at SS
   eco 1g067: setup 1.1, 3964 swaps, WNS -74.6 ps, TNS -2034.6 ps at SS, SLVT 0.00%, 3964 cells swapped
   eco 1g067: setup 1.2, 1041 swaps, WNS -63.3 ps, TNS -413.2 ps at SS, SLVT 1.06%, 4896 cells swapped
   ...
   eco 1g067: setup 1.12, 9 swaps, WNS -0.5 ps, TNS -0.5 ps at SS, SLVT 1.28%, 5212 cells swapped
   eco 1g067: recovery of 4655 cells undone, since it left WNS -0.5 ps
   eco 1g067: turn 1, 12 cells set back for hold, WNS -0.5 ps, TNS -0.5 ps at SS; WHS 2.1 ps at FF, 4.3 ps at SS, SLVT 1.28%, 5200 cells swapped
   eco 1g067: setup 2.1, 20 swaps, WNS 1.2 ps, TNS 0.0 ps at SS, SLVT 1.30%, 5215 cells swapped
   ...
   eco 1g067: setup 2.11, 9 swaps, WNS 10.2 ps, TNS 0.0 ps at SS, SLVT 1.38%, 5322 cells swapped
   eco 1g067: recovery of 4766 cells undone, since it left WNS 10.2 ps
   eco 1g067: turn 2, 0 cells set back for hold, WNS 10.2 ps, TNS 0.0 ps at SS; WHS 2.1 ps at FF, 4.3 ps at SS, SLVT 1.38%, 5322 cells swapped
   apply swaps: 5322 swaps, 0 connected nets without a wire, as in the base
   final: WNS 10.2 ps, TNS 0.0 ps at SS; WHS 2.1 ps at FF, 4.3 ps at SS; SLVT 1.38%

The round took 1,057 s. Turn 1 used its twelve passes and ended at -0.5 ps;
turn 2 reached the aim.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base p12 at 937.5 ps
     - g1, round 1
   * - WNS at SS
     - -91.4 ps
     - +10.2 ps
   * - TNS at SS
     - -29,213.0 ps
     - 0
   * - WHS at FF / SS
     - +2.3 / +8.2 ps
     - +2.1 / +4.3 ps
   * - Vt swaps
     - 0
     - 5,322
   * - SLVT share
     - 0%
     - 1.38%
   * - Added, moved, resized
     - 0, 0, 0
     - 0, 0, 0

What failed or went unchecked
-----------------------------

* The recovery was undone in both turns. Its sweeps put back every cell
  that fell under the aim, but the worst slack still ended 0.1 ps or more
  under the figure before it, so the round keeps all 5,322 swaps. Most
  were made by the first pass, which swaps every cell of each worst path,
  and many of them are not needed. The grade therefore carries more LVT and
  SLVT cells, and more leakage, than its timing needs.
* Hold at FF fell from +2.3 to +2.1 ps. It stays over the 2 ps floor, which
  is the only bar that the hold step applies.
* One attempt was enough, so sizing with a reroute and useful skew at the
  leaves were not tried.
