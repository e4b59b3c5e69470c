===================================================
pg4: the page revision routed on the mended base
===================================================

``make eco-page NUM_CORES=14`` on run p15's base (commit b8942cb's flow and
RTL, whose base stages all read "inputs unchanged"), then again from the
final stage at commit 77ea958 after round 2 was changed. One run of each
stage, on 14 threads, with nothing else on the machine.

Cone and round
--------------

The cone was generated again (143 s; proved by SAT after 12
counterexamples, the same 771 cells as the committed ``eco/page/cone.tcl``),
and the round took 754 s with the same lines as in run pg3: 771 cells of the
cone and 142 of the repair added, 36 removed, 50 register inputs moved, 38
moved, 1,723 nets to route.

Route with repair on the global routes
--------------------------------------

``eco/page/route.tcl`` took 4,419 s, 35.5 GB at peak in the detailed route
(55 min 53 s of it)::

   eco route: whole die in 4394 s, 68836 nets laid again; 0 violations, 0 antenna violations
   eco route: global routes before repair, WNS -125.9 ps, TNS -4123.6 ps at SS; WHS -43.4 ps at FF, -6.8 ps at SS
   eco route: after repair (597 cells added, 402 resized, 39 moved), WNS -58.7 ps, TNS -631.0 ps at SS; WHS 10.0 ps at FF, 12.1 ps at SS

The fresh global routes read far worse than p14's base did in run pg3
(-73.2 ps). Setup repair stopped at -46.9 ps on ``run_next[39]``, whose path
from ``second[1]`` has its capture clock 86.7 ps earlier than its launch
clock (the checkpoint's path), and the 229 hold buffers took it to -58.7 ps.

Threshold rounds at 1041.7 ps
-----------------------------

Round 1 on the routed revision's extraction: -46.5 ps to +9.1 ps at SS with
81 Vt swaps (135 made, 77 set back), SLVT 0.08%, every wire kept. Hold at FF
stayed -0.5 ps on four endpoints, the worst ``u_filter.g_entry[15].valid``'s
scan input, which no threshold swap reaches.

Round 2 added one setup buffer and four hold buffers and destroyed the wires
of 8 nets. With every other net's wires held as fixed shapes, as round 2 then
did, the detailed route stood at 648, 362 and 361 violations after its first
three passes (about 12 minutes a pass) and was stopped, as the base's ECO
stage had stalled at about 430 in run p15. Round 2 now lays every net again
from its guides, as the base's ECO stage does (commit 77ea958). It then took
4,053 s and routed with 0 violations::

   round 2: WNS 7.1 ps, TNS 0.0 ps at SS; WHS 5.6 ps at FF, 9.3 ps at SS; 6 Vt swaps, SLVT 0.09%; 5 instances added, 0 moved, 0 resized; 8 nets rerouted

The stage report times the unit's changed registers on the final
extraction::

   run_next                   setup at SS    30.5 ps, hold at FF    56.1 ps, hold at SS   120.8 ps
   proposal_base              setup at SS    95.9 ps, hold at FF    47.2 ps, hold at SS   104.9 ps
   proposal_count             setup at SS    53.4 ps, hold at FF    74.8 ps, hold at SS   159.3 ps
   proposal_first_distance    setup at SS    86.9 ps, hold at FF    45.8 ps, hold at SS   117.7 ps

The change to round 2 also changes the 1.0 GHz revision's and the grade's
round-2 stage. In run p15 both passed round 1's database through and routed
nothing, so their databases are unchanged by it; their stages were not run
again at commit 77ea958.

Sign-off
--------

``make signoff-page NUM_CORES=14 SIGNOFF_RECORD=1`` was started at commit
77ea958 with run pg2's two pending rows (setup at SS and slew) taken out.
It gave ``SIGNOFF FAIL`` with 29 items passed and ``clocks`` failed (5 of
10 items)::

   fail port_skew/func/SS/core_clk: 0.076462 ns (at most 0.052085), u_front.u_lookup.line[2][38]$_DFFE_PP_/CLK at 0.4813, mean 0.4048; 1 of 572 port registers over
   fail slew/func/TT: 132.06 ps (at most 60), u_filter.g_entry[15].valid$_DFF_P_/CLK; 2 of 9294 pins over
   fail port_skew/func/TT/core_clk: 0.069321 ns (at most 0.052085), ...
   fail port_skew/func/FF/core_clk: 0.064816 ns (at most 0.052085), ...
   fail slew/shift/TT: 132.06 ps (at most 60), u_filter.g_entry[15].valid$_DFF_P_/CLK; 2 of 9294 pins over

Setup at SS +9.7 ps, hold at FF +5.5 ps, power 149.6 mW, leakage 2.628 mW,
IR drop 5.43 mV on VDD, wire 866 mm, ECO touch 2.32%, 62,570 synthesized
cells; equivalence (also in its own run before), bench 15 of 15, gate-level
24 of 24, mutants, coverage, electrical, routing, DRC and LVS pass. The
figures went to ``runs/signoff.csv``.

Both registers' clock pins keep the base's nets (``6_final.v`` of the base,
of the routed revision and of the final one name the same leaf nets). The
base's own sign-off passed both items. The leaf net of the slew miss,
``clknet_2_2__leaf_u_filter.g_entry[15].entry_clock``, has 74 lines of
routing in the base's DEF (27 M2, 18 M3, 8 M4 and 7 M5 segment lines) and
115 in the routed revision's (53, 24, 8 and 11), the same after round 2: the
route stage's whole-die reroute made it longer, and round 2 did not change
it. Why the router laid it so, and the port skew register's net, were not
read in this run. The two items stand in
``signoff/pending``.

Own checks: Vt share (SLVT 0.09%), outline, scan shift, four-state reset,
the hand-off read-back and
frozen layout pass, and the frozen layout's fault case fails as it should.
The Vt share's fault case could not run: its swap stops with ODB-0368 on
``clkbuf_0_u_queue.g_entry[7].entry_clock``, which the revision's database
keeps dont-touch from round 2. That is a miss of this run.
