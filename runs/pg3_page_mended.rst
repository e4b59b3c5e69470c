===================================================
pg3: the page revision on the mended RTL's base
===================================================

The page revision starts from the base's final database, so it started again
once the base was built on the mended RTL (runs p14 and p15). Its RTL and
bench patches apply to the mended sources unchanged, and they were judged
there first, then the cone was generated and placed again, and the routing
stage, which run pg2 had left with setup and slew misses, was changed and
tried. The level was not routed to its end in this run.

Function on the mended RTL
--------------------------

``make page-bench`` passed 15 of 15 runs (prefetches per cycle 0.9993, hit
latency 6). ``signoff run signoff/bigfork_ipf_page.toml --only
lock,design,bench,coverage,mutants -j 2`` passed: lines 1,044 of 1,044,
branches 267 of 267, mutants 28 of 30 and control mutants 20 of 20, with the
base's two survivors.

Cone and round
--------------

``eco/page/cone.py`` on the mended base's netlists needed 12 counterexamples
and wrote a cone of 771 cells over the same 50 register inputs (789 cells on
release 1.1's base). It was proved by SAT, and it came out byte for byte the
same on p14's final database and on p15's, whose ECO stage changed one clock
pin and two thresholds. The committed ``eco/page/cone.tcl`` is that file.

``eco/page/round.tcl`` on p15's base took 18 minutes on 4 threads::

   page eco: 771 cells of the cone and 142 of the repair added, 36 removed, 50 register inputs moved, 38 moved; 1723 nets to route

   register                   setup before  setup after  hold before   hold after
   run_next                           68.7          1.0         29.5         49.4
   proposal_base                      68.2         69.8         50.7         50.7
   proposal_count                     81.5         14.5         56.4         79.7
   proposal_first_distance            82.3         48.6         27.2         47.2

The figures are on placement estimates, as in run pg1 (+10.7 ps there on
``run_next``), and the checkpoint's bar of -10 ps is met. The same round on
p14's base gave the same lines.

Routing stage
-------------

In run pg2 the routing stage repaired hold alone on the global routes, and
sign-off then found setup 186.6 ps short on the cone and 58 pins over the slew
limit on nets laid again. ``eco/page/route.tcl`` now repairs on the global
routes as the base flow's global-route stage does: design rules, setup with
the scan enable at 0, hold with it free, and design rules again, aiming at
zero for setup. Frozen cells keep their masters and only new and resized
cells move.

The first try, on p14's base, stopped at the first repair::

   [ERROR RSZ-3006] Failed to insert buffer before loads for net net9538

net9538 runs from a repair buffer to the D pin of a filter register, which the
stage held with ``set_dont_touch``. Registers, clock gates and latches are now
held by making every such master unavailable, and only the clock cells by
instance. The second try then gave::

   page route: global routes, WNS -73.2 ps, TNS -2475.1 ps at SS; WHS -19.4 ps at FF, -1.1 ps at SS
   page route: after repair (457 cells added, 281 resized, 40 moved), WNS -33.1 ps, TNS -329.5 ps at SS; WHS 10.0 ps at FF, 12.9 ps at SS

The setup repair alone reached -12.6 ps on ``run_next[39]`` (172 slew
violations mended first, 267 buffers); the hold buffers and the second pass
on the design rules took it back to -33.1 ps. The detailed route had started
on 8 threads when the base's ECO stage changed, and the run was stopped.

Since the global routes read 22 ps better than the extraction on the base in
run p14 (+23.6 ps after repair, +1.2 ps after detailed routing), setup will
still miss after this stage. ``eco/page.mk`` therefore follows the finish
(which now writes ``routed/``) with the 1.0 GHz revision's threshold rounds
at 1041.7 ps, which in run pg2's trial took that level from -186.6 ps to
+13.2 ps in sign-off with every wire kept.

Not run
-------

The route on p15's base, the threshold rounds after it, the level's
equivalence, sign-off and own checks. The route takes about 1 h 30 min on 14
threads and 37 GB, so it did not fit beside the three levels' sign-offs.
