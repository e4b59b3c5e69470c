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
