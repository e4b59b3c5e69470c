========================================================
pg1: the page revision's logic ECO, checkpoint and round
========================================================

Run pg1 took the page limit of the sequential unit (block specification,
Sequential unit, Page limit) from the specification through the checkpoint
that decides whether the RTL patch is ready for layout, and on into the
round, on the released base database of run p13 (commit 38d8630,
``build/flow/6_final.odb``). Five versions of the patch were tried; version B
is committed. Unsized, every cone missed the unit's timing by 0.14 to 0.7 ns;
sized in the round, version B passes the checkpoint with +10.7 ps.

Function
--------

The testbench patch was written from the changed specification without the
RTL patch. On the changed RTL every run passes (``signoff run
signoff/bigfork_ipf_page.toml --only lock,design,bench``: bench 15 of 15,
lookups 2.0 a cycle, prefetches 0.9993 a cycle, hit latency 6). On the frozen
RTL every one of the 12 runs fails, so the change is visible to the tests. The
first failing line of each::

   workload                    edge 335: request for line 14b6190f040 ... expected a table target or a
                               sequential line L+1..L+8 in the page of a block accepted at or before edge 328
   hit_latency,tags,config     edge 662: presented request: expected none, seen line 37d3e9bd080
   reset                       edge 301: request for line 39e5e99ce40 ... at or before edge 294
   reset +reset_sync_late=1    edge 302: request for line 0b83e99ce40 ... at or before edge 295
   training                    edge 695: expected line 088fea2d8f4, seen line 1bb9ea1d7c0
   priority,refill             edge 399: expected line 1ac5ea2d8f4, seen line 054fea1d7c0
   bank_loop                   edge 3302: request for line 2ec3ef73f00 ... at or before edge 3295
   events,records              edge 951: expected none, seen line 14280002c40
   filter,line_top             edge 368: expected none, seen line 13ebea1d7c0
   page,page_refusal           edge 315: expected none, seen line 2affe99ce40
   random +seed=1              edge 440: expected line 1381eb0e9f6, seen line 2bd7eafe8c0
   random +seed=2              edge 288: expected line 24b98367fb4, seen line 15938357e80

The first testbench patch, written before the refusal rule of the page
revision was added to the specification, failed five runs on the changed RTL,
all in that rule. The model was brought up to the specification and all runs
passed. Mutants and coverage on the changed RTL (version A below)
gave line and branch coverage 100%, mutants 28 of 30 and, once a test was
added for the survivor in the give-up path (bit 26 of ``first_next`` inverted
in ``last_upper_next``), control mutants 20 of 20. The two survivors are the
base's (record write clock, filter wrap select). They were not run again on
version B, the committed one.

By its generator's settings, the workload enters a new page at about 1.3% of
its blocks (not counted in the run). Its rates were
2.0 lookups and 1.0 prefetches a cycle on the base, and 2.0 and 0.9993 on the
page revision, against the limits of 1.99 and 0.99. A straight stream of pairs
at the reset settings gave 113 requests in 113 edges across four page
crossings.

Logic ECO and checkpoint
------------------------

``eco/page/cone.py`` matched the changed netlist to the base's by simulation
and proved every register of the sequential unit by SAT. Five versions of the
patch were tried; B is committed. Figures are the worst setup at SS of each
group of the unit's changed registers, on placement estimates, with the cone
placed beside its neighbours (not legalized) and ``repair_design`` run, before
any sizing (``openroad`` on ``build/flow/6_final.odb``, four threads):

.. list-table::
   :header-rows: 1

   * - Patch
     - Page synthesis cells
     - Cone cells
     - Counterexamples
     - ``run_next``
     - ``proposal_count``
     - ``proposal_base``
     - ``proposal_first_distance``
   * - A: limit after the base's select, cut judged on F + 1
     - 61,011
     - 805
     - 11
     - not measured
     - -487 (the resizer's first figure, legalized)
     - not measured
     - not measured
   * - B: room and cut formed for each case
     - 63,376
     - 789
     - 12
     - -435.1
     - -189.9
     - -136.9
     - -141.4
   * - C: B, R compared with each lane, F + 1 after the lookups kept
     - 62,362
     - 1,430
     - 17
     - -527.8
     - -468.8
     - -316.5
     - -339.8
   * - D: B, R compared with each lane
     - 62,286
     - 1,327
     - 15
     - -617.3
     - -514.1
     - -349.8
     - -303.1
   * - E: B, the refusal first in the last select
     - 64,072
     - 1,319
     - 23
     - -697.7
     - -467.2
     - -300.9
     - -299.6

Version C legalized, buffered and timed over the whole design read -649.5 ps
(``sta::worst_slack_cmd``). Its ``repair_timing`` on 170 failing endpoints was
stopped after ten minutes, having printed no line after its first (it prints
none without ``-verbose``).

The base's ``run_next`` inputs have +71.6 ps on the same estimates (arrival
1,328 ps). Each cone changes 50 register inputs: ``run_next`` (42),
``proposal_base`` (2), ``proposal_count`` (3) and ``proposal_first_distance``
(3). The sweep removed no cell, since the old inputs feed the cone.

The worst path of version C, from its timing report::

   u_front.u_sequential.first[0]$_DFF_P_/QN    564.8
   ... 21 cells of the base's run update ...
   _089334_/Y (NAND2x1_ASAP7_75t_L)           1556.3   base net matched by the cone
   page_eco_inverter_33/Y                     1619.3
   ... 6 cells of the cone ...
   u_front.u_sequential.run_next[5]$_DFFE_PP_/D 1916.7  required 1394.4, slack -522.3

In the patched design the tapped base net arrives at 1,556 ps, 228 ps after
the base's own ``run_next`` input arrives in the unpatched base: the match
knows function but not timing, and the cone's loads slow the base's nets
further. Six to eight unsized cells of the cone follow. The group figure of
-527.8 ps and this path's -522.3 ps differ by the path's transition. Version
A's placed and repaired round showed the resizer needing more than seven
minutes for its first pass on 127 failing endpoints, with placement estimates
for every net.

Round on version B
------------------

Sized in the round (``make eco-page``, ``NUM_CORES=4``), version B passes the
checkpoint. The resizer's pass, from its log::

   0* |  0 |   0 |   0 | 0 |  0 | +0.0% | -485.722 | ... | 162 | u_front.u_sequential.run_next\[5\
   final |  3 | 244 | 150 | 8 | 49 | +0.1% | 10.653 | ... |   0 |
   [INFO RSZ-0040] Inserted 150 buffers.
   [INFO RSZ-0051] Resized 244 instances: 80 up, 0 up match, 0 down, 164 VT

.. list-table::
   :header-rows: 1

   * - Registers
     - Setup at SS, base
     - Setup at SS, after sizing
     - Hold at FF, base
     - Hold at FF, after sizing
   * - ``run_next``
     - +71.6 ps
     - +10.7 ps
     - +35.0 ps
     - +57.6 ps
   * - ``proposal_base``
     - +74.7 ps
     - +93.7 ps
     - +45.4 ps
     - +45.4 ps
   * - ``proposal_count``
     - +104.0 ps
     - +11.0 ps
     - +42.2 ps
     - +49.0 ps
   * - ``proposal_first_distance``
     - +116.3 ps
     - +75.5 ps
     - +46.9 ps
     - +66.7 ps

All on placement estimates. The whole block reads WNS +10.7 ps at SS and WHS
-1.0 ps at FF, the same hold as the base on these estimates (+2.3 ps on its
extraction). The round took 579 s: 789 cells of the cone and 175 of the
repair added, 46 removed, 24 resized cells moved, 988 added or moved in all
(1.5% of 67,860), and 1,896 nets to route.

The routing stage ran a version of ``flow/eco_route_nets.tcl`` that was still
being written. Its first pass took 2,190 s: pin access over the whole block,
single-threaded, 1,377 s; global routing of the listed nets; a scratch that
kept 9.6% of the die (68,423 nets held as special wiring, 57,370 instances
left out); and detailed routing from 2,799 violations down to 191 in nine
iterations. The second pass stopped on an error in the script
(``invalid command name "&&"``), so no routed database was written.

What failed and what is next
----------------------------

* Three attempts at the placed checkpoint stopped on tool errors before the
  figures above: EST-0104 (inconsistent parasitics state) when the extraction
  was read before the edits, RSZ-3006 when every base cell was dont-touch
  during ``repair_design``, and RSZ-3009 in the hold repair on a held
  register's output. The round now starts on placement estimates, holds only
  registers, clock gates, macros and the clock tree, and leaves hold to
  sign-off's extraction.
* Earlier checkpoints were stopped after seven to ten minutes in the
  resizer's first pass, taken for a hang. Without ``-verbose`` the resizer
  prints nothing between its first and last lines; the pass took about five
  minutes with two corners loaded.
* The cone generator matches by function alone. Choosing taps by their
  arrival in the base's timing would leave less to the resizer.
* Next: the route of the listed nets to zero violations, with pin access
  limited to the listed nets' cells or run on every thread; then fill,
  extraction, the equivalence and RTL items, the level's sign-off and its own
  checks, the hand-off views, and mutants and coverage on version B.
