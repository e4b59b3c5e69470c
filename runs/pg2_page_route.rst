============================================
pg2: the page revision routed and signed off
============================================

Run pg2 took run pg1's placed round of the page revision (version B of the
RTL patch, ``build/flow_page/eco_placed.odb``, on p13's released base) through
routing, fill, extraction and sign-off. The route of only the changed nets
was given up: the router checks no corner spacing against wires that it holds
fixed, and a route that keeps every other net's wires without guides still
walks the whole die. The revision therefore lays every signal net again and
keeps the clock wires.

Function and equivalence on the placed round
--------------------------------------------

On the committed version B of the patch, ``signoff run
signoff/bigfork_ipf_page.toml --only lock,design,bench,coverage,mutants -j 3``
passed: bench 15 of 15, line and branch coverage 100%, mutants 28 of 30 and
control mutants 20 of 20. The two survivors are the base's (record write
clock inverted, filter wrap-lane select stuck at 1).

The placed round's database was judged as a final database in a folder of its
own, ``--only equiv,rtl`` and then ``--only
gatesim,size,structure,crossings,frozen,macros``. The first try stopped in
Yosys::

   final.v:253931: ERROR: Cannot add cell `\page_eco_070575' because a signal with the same name was already created

Each cell that the cone adds drives a net of its own name, which the database
allows and Verilog does not. ``eco/page/finish.tcl`` now gives those 789 nets
the suffix ``_y`` before any view is written. On a copy renamed so, every
check passed: equiv 6 of 6 and rtl 6 of 6 (compared with ``scan_en`` at 0),
the gate-level bench 24 of 24, and frozen 5 of 5 (ports, pins, pin order,
outline and clock tree unchanged). Its figures: 964 cells added, 48 removed,
92 resized, 24 moved, 980 nets rerouted.

Routing only the changed nets
-----------------------------

The round's 1,896 touched nets were to be laid alone. Two ways were measured,
each on four threads:

* **Held nets made special, in a scratch database.** Every other net became
  special, with its wires as fixed shapes, in a scratch cut to 2 um around the
  listed nets' global routes, and the routed wires were spliced into a copy of
  the placed database. On a test of 306 nets of the base every other net's
  wire came out identical (69,093 nets compared in the DEF), all listed nets
  were connected and pass 1 took about 13 minutes. Sign-off's routing rules
  then failed with 82 violations (``rules/Corner_Spacing/M2: 25``,
  ``rules/Corner_Spacing/M3: 57``), each between a routed net and a held one:
  the router does not check corner spacing against fixed shapes. Guards over
  the corner gaps and a release of the held neighbours cut the count from 75
  to 12 and then met shorts at pin access; three passes did not converge. On
  the page round's 1,896 nets the first pass took 2,190 s (1,377 s of it in
  single-threaded pin access) and left 191 violations.
* **Guides for the listed nets only, in the whole database.** Every other net
  kept its wires and lost its guides. Global routing then routed only the
  1,896 listed nets, but detailed routing still worked through the whole die:
  pin access took 7.2 minutes, and the first iteration reached 30% after
  12.7 minutes with 2,284 violations and 27.8 GB. It was stopped there,
  because it and the whole-die run below would not both fit in the machine's
  47 GB. Whether it would have converged, and which other wires it would have
  moved, is not known.

Neither way is in the flow.

Route with the clock wires kept (stopped)
-----------------------------------------

The first version of ``eco/page/route.tcl`` laid every signal net again from
new global routes with the base flow's settings, and kept the 2,191 clock
nets' wires without guides, so that the tree's latencies would stay as signed
off. At eight threads, from its log::

   page route: wires of 66117 nets cleared, 2191 clock nets kept
   [INFO GRT-0018] Total wirelength: 966379 um
   page route: global routes, WNS -101.0 ps, TNS -2528.5 ps at SS; WHS -6.4 ps at FF, -7.9 ps at SS
   page route: after hold repair (128 buffers), WNS -101.0 ps, TNS -2528.5 ps at SS; WHS 9.1 ps at FF, 19.9 ps at SS

Global routing had no overflow on any layer. The hold repair's 112 endpoints
were scan inputs (``SI``), with the scan enable free as in the base flow. The
setup figure is the global routes' estimate, which read -230.0 ps before
repair and -2.2 ps after it in the base flow, against +12.8 ps routed.

.. list-table::
   :header-rows: 1

   * - Detailed route iteration
     - Clock wires kept, 8 threads
     - Base (p13), every net, 14 threads
   * - 0
     - 30.4 min, 32,600 violations
     - 13.6 min, 26,746 violations
   * - 1
     - 52.8 min, 4,043
     - 22.0 min, 4,998
   * - 2
     - 39.4 min, 2,715
     - 18.3 min, 4,429
   * - 3
     - 17.3 min, 340
     - 11.1 min, 167
   * - 4
     - 8.2 min, 244
     - 2.1 min, 7
   * - 5
     - stopped at 90% with 241
     - 0.2 min, 0

The 244 left after the fourth pass were metal spacing (70 on M1, 168 on M2),
a short on M2 and four end-of-line keep-outs::

   Viol/Layer          M1     M2     M3
   Metal Spacing       70    168      1
   Short                0      1      0
   eolKeepOut           0      3      1

The fifth pass left them, and the router writes its marker report only at its
end, so the run was stopped after 2 h 30 min without their places. We take
the fixed clock wires to be the cause, since the base flow's route of every
net converges. ``eco/page/route.tcl`` now lays every net again, clock nets
included; the comment at its head was edited while that run was in progress,
and no command changed.

Route of every net
------------------

``eco/page/route.tcl`` as committed, at 14 threads (``/usr/bin/time``:
1 h 29 min 46 s, 37.3 GB at peak), from its log::

   page route: wires of 68285 nets cleared
   [INFO GRT-0018] Total wirelength: 1062105 um
   page route: global routes, WNS -188.2 ps, TNS -6690.9 ps at SS; WHS -10.3 ps at FF, 0.1 ps at SS
   page route: after hold repair (120 buffers), WNS -188.2 ps, TNS -6690.9 ps at SS; WHS 9.0 ps at FF, 20.4 ps at SS
   eco route: whole die in 5362 s, 68285 nets laid again; 120 hold buffers; 0 violations, 0 antenna violations

Global routing again had no overflow. The setup figure is again the global
routes' estimate, with no setup repair made; sign-off below reads the
extraction.

.. list-table::
   :header-rows: 1

   * - Detailed route iteration
     - Every net, 14 threads
     - Base (p13), every net, 14 threads
   * - pin access
     - 1.9 min
     -
   * - 0
     - 16.3 min, 28,111 violations
     - 13.6 min, 26,746 violations
   * - 1
     - 25.0 min, 5,380
     - 22.0 min, 4,998
   * - 2
     - 21.5 min, 4,747
     - 18.3 min, 4,429
   * - 3
     - 12.2 min, 233
     - 11.1 min, 167
   * - 4
     - 4.7 min, 17
     - 2.1 min, 7
   * - 5
     - 0.2 min, 0
     - 0.2 min, 0
   * - whole detailed route
     - 79.8 min
     - 67.3 min

So the page revision's route costs what the base's own detailed route costs,
about 1 h 20 min on 14 threads, however small the logic change.

The round's database that this route read is run pg1's, written at 00:44 by
``eco/page/round.tcl`` as it stood then. The script was edited again in
commit 2cc9c35, and that run's log was overwritten when ``make eco-page``
started the round again in this run (its stage key had changed) and was
stopped, so we cannot show from the log that the committed script and that
database agree. The round's report of that run (cells added, removed and
moved, nets to route) has the committed script's format and figures. The
release run rebuilds the round from the committed script.

Fill, extraction and sign-off
-----------------------------

``make eco-page`` then ran the finish (63 s, the 789 nets renamed), the GDS
and the report. The report times the unit's changed registers on each
level's extraction (worst setup at SS, hold at FF)::

   base  6_final.odb: WNS 12.8 ps, TNS 0.0 ps at SS; WHS 2.3 ps at FF, 8.2 ps at SS
   page  6_final.odb: WNS -187.2 ps, TNS -5969.0 ps at SS; WHS 1.0 ps at FF, 17.1 ps at SS

.. list-table::
   :header-rows: 1

   * - Registers
     - Base, setup at SS
     - Page, setup at SS
     - Base, hold at FF
     - Page, hold at FF
   * - ``run_next``
     - +54.0 ps
     - -187.2 ps
     - +27.4 ps
     - +37.1 ps
   * - ``proposal_base``
     - +47.6 ps
     - -4.9 ps
     - +49.2 ps
     - +36.8 ps
   * - ``proposal_count``
     - +86.0 ps
     - -94.7 ps
     - +52.9 ps
     - +50.8 ps
   * - ``proposal_first_distance``
     - +93.4 ps
     - -24.2 ps
     - +47.2 ps
     - +81.6 ps

``signoff run signoff/bigfork_ipf_page.toml --only equiv,rtl`` on the final
database (``--out build/signoff/bigfork_ipf_page_equiv``) passed, 6 of 6
items each. The whole sign-off (``-j 8``) failed setup and slew::

   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 58 pins over; worst place9286/A 0.4054 ns (at most 0.32), u_filter.g_entry[18].line[32]$_DFF_P_/D 0.4012 ns (at most 0.32)
         fail slew/func/TT: 16 pins over; worst place9286/A 0.3726 ns (at most 0.32), _070945_/C 0.3669 ns (at most 0.32)
         fail slew/func/FF: 8 pins over; worst place9286/A 0.3557 ns (at most 0.32), _070945_/C 0.3512 ns (at most 0.32)
   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.18656 ns (at least 0), u_front.u_sequential.second_in$_SDFF_PN0_/QN to u_front.u_sequential.run_next[14]$_DFFE_PP_/D; 98 of 19785 endpoints miss, by 5.875 ns in all

The worst path runs from ``second_in`` through four load buffers and an
inverter of the base (0.707 ns), then through fourteen cells of the cone to
``run_next[14]`` (arrival 1.548 ns, required 1.361 ns). Several cone cells
are still at the smallest drive with long wires: ``page_eco_073051``
(AO21x1) drives 17.1 fF with a 216 ps slew, and ``page_eco_073346`` (AOI21x1)
drives the register's D pin through 13.4 fF with a 168 ps slew. The round
sized the cone on placement estimates, which read +10.7 ps on these
registers, and the extraction reads 198 ps worse.

The slew misses lie in the base's own logic, not in the cone: the worst are
``place9286/A`` (405 ps), the ``line[32]`` inputs of six filter entries
(395 to 401 ps) and ``_070945_/C`` (398 ps), and no cell of the cone is in the
report. The base's routes of the same nets had none, so they come from laying
every net again, where the new global routes took other paths than the
base's.

The ``record`` item failed as well, since ``runs/signoff.csv`` has no row for
the level yet (no run with ``--record``). The frozen figures of the routed
level: 1,084 cells added (964 in the round, 120 hold buffers at the route),
48 removed, 92 resized, 24 moved, 46,452 nets with a wire that differs from
the base's; ``eco_touched_pct`` 1.63 against the goal of 4.

Hold passes at every corner in both modes, and so do the gate-level bench
(24 of 24), frozen (5 of 5), lvs, grid, power, macros and corners. The
project's own checks on the revision all passed: Vt share (SLVT 0% of 68,896
cells), outline, scan shift through its netlist (8 chains, 9,135 flops),
four-state reset on its netlist, frozen layout (9,222 registers, 20 macros and
93,015 supply shapes as in the base), each fault case failing as it should,
and the hand-off views written.

Trial: a round of Vt swaps on the routed revision
-------------------------------------------------

To see what the next round needs, the 1.0 GHz revision's round 1
(``eco/round_1.tcl``, Vt swaps judged on the extraction, no wire changed)
was run unchanged on the revision's final database at 1041.7 ps, into a
scratch folder (``ECO_BASE=build/flow_page``), four threads. Its log still
names the 1.0 GHz revision::

   eco 1g0: round 1, core_clk 1041.699951 ps, before, WNS -187.2 ps, TNS -5969.0 ps at SS; WHS 1.0 ps at FF, 17.1 ps at SS
   eco 1g0: swap pass 1, WNS -0.5 ps, TNS -0.5 ps at SS; WHS 1.0 ps at FF, 17.1 ps at SS, SLVT 0.64%, 443 swaps
   eco 1g0: swap pass 2, WNS 12.0 ps, TNS 0.0 ps at SS; WHS 1.0 ps at FF, 17.1 ps at SS, SLVT 0.78%, 539 swaps
   eco 1g0: round 1: WNS 11.7 ps, TNS 0.0 ps at SS; WHS 1.0 ps at FF, 17.1 ps at SS; 469 Vt swaps, SLVT 0.39%; 0 instances added, 0 moved, 0 resized; 0 nets rerouted

``eco/apply_swaps.tcl`` made the 469 swaps on a copy (no net lost its wire),
and ``signoff run --only slack,electrical`` on it read setup +13.2 ps at SS
and hold +1.0 ps at FF, but the slew misses stayed (59 pins at SS, the worst
405.6 ps). Swaps alone therefore close setup and not slew, which needs
larger drivers or buffers on those nets and so another route. This trial is
not part of the flow and its database is not the level's.

What failed and what is next
----------------------------

* Setup at SS and slew fail on the routed revision (listed in
  ``signoff/pending``). The round's checkpoint on placement estimates
  read +10.7 ps where the extraction reads -187.2 ps.
* Next: a round on the routed database that repairs the slew pins by sizing
  and buffering and swaps Vt for setup, lays the level again (one whole-die
  route), and is judged by the whole sign-off; then ``--record`` for the
  level's row in ``runs/signoff.csv``, and release 1.2.
* A route of only the changed nets remains open.
