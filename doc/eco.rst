====================
The 1.0 GHz revision
====================

The top bin runs ``core_clk`` at 1.0 GHz (1.0 ns) in place of 960 MHz
(1.0417 ns). The revision is built from the base's final routed database
by ECO rounds, so the RTL, the macros, the pins, the power grid and
the flop placement are the base's. Both revisions are delivered. The input and
output delays keep their share of the period, because the functional SDC
derives them from ``CORE_PERIOD_PS``, which the revision sets to 1000.

Building it
===========

``make eco-1g0`` runs the rounds on ``$(FLOW_BUILD)/6_final.odb`` and its SPEF
and writes the revision's ``6_final.odb``, ``.def``, ``.v``, ``.spef`` and
``.gds`` to ``$(FLOW_BUILD)_1g0``. ``make signoff-1g0`` then runs ``signoff``
on ``signoff/bigfork_ipf_1g0.toml`` and the project's own checks that apply to
the revision: round 1's database proved equivalent to the base's synthesized
netlist (``make equiv-1g0-round-1``, ``signoff run ... --only equiv`` with its
own out folder), the Vt share at the specification's 25%, the outline, the
scan shift through the revision's netlist, the frozen layout below and the
read-back of the revision's hand-off views, each with its fault case where it
has one. The four-state simulation reads the synthesized netlist, which the
rounds do not change.

``make signoff`` makes the base's sign-off (``signoff-base``),
``signoff-1g0`` and the 1.0667 GHz grade's ``signoff-1g067`` (see below) in
one make run with ``-k`` and three jobs, so that once the base's final
database exists its hand-off and sign-off run beside the two revisions'
rounds. The three ``signoff run`` commands take turns through a lock, each
with ``SIGNOFF_JOBS`` (default 8), since three side by side at four jobs ran
the machine out of memory in run p13. A miss in the
base's sign-off therefore does not stop the revisions, and a base that failed
to build is not built again for them. Each level writes the exit codes of its
``signoff`` run and its own checks to ``build/signoff/LEVEL.exit``, ``make
signoff`` prints the three levels' lines at the end, and it fails if any level
fails.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Meaning
   * - ``ECO_BASE``
     - ``$(FLOW_BUILD)``
     - folder of the base's ``6_final.odb`` and ``6_final.spef``; only the
       default one is rebuilt before the rounds
   * - ``ECO_BUILD``
     - ``$(FLOW_BUILD)_1g0``
     - the revision's folder
   * - ``NUM_CORES``
     - 8
     - OpenROAD threads

Like the other stages, a round reruns only when the content of its input
database, its SPEF, the round script or the shared flow settings changes. Each
round writes one line to ``reports/eco_round_N.txt`` in the revision's folder:
WNS and TNS at SS, hold at FF and SS, Vt swaps, the SLVT share, and the
instances added, moved and resized, with the nets rerouted.

What a round may change
=======================

.. list-table::
   :header-rows: 1

   * - Change
     - Limit
     - Counted against the 4%
   * - Vt swap (RVT, LVT and SLVT share footprint and pins)
     - SLVT at most 25% of cells; a round stops above 22%
     - no
   * - Resizing
     - to any cell that the flow allows
     - only if the cell moves
   * - Added buffers
     - 4% of the base's instances, together with moves
     - yes
   * - Moved cells
     - 4% of the base's instances, together with additions
     - yes
   * - Registers, clock tree cells, macros, pins, grid
     - never changed or moved
     - the round stops

Fill, decap and tap cells are not counted. Base run p7e has 78,825 logic
cells and 20 macros, which allows 3,153 added or moved instances.

Frozen layout
-------------

The ``[frozen]`` table of the sign-off configuration keeps the clock tree, the
logic and the pins, but it cannot keep the registers and the grid in place
while a round may move other cells. ``scripts/frozen_layout.tcl``
(``make frozen-layout``) reads the revision's and the base's databases side by
side and compares:

* every sequential instance (registers and clock gates), by footprint, place
  and orientation, so that a Vt swap of a register is allowed;
* every macro, by master, place and orientation;
* every special shape of each supply net, wires and vias, by layer or via,
  shape type and box.

It prints one ``frozen-layout: FAIL`` line for each kind of difference, with
examples. Its fault case (``tests/cases/frozen_moved.tcl``) moves one register
by ten sites and cuts one VDD strap on M6 in two; the check must report both.

Rounds
======

Round 1 (``eco/round_1.tcl``) reads the base's database with the SLVT LEF and
libraries added, and its SPEF for each corner. It reports WNS and TNS at SS
and hold at FF and SS with the 1.0 ns clock, then changes only threshold
flavours:

#. Setup by Vt swaps to the fastest flavour that helps, aiming 25 ps past
   zero, in passes. The SPEF is read again after each pass, and the passes go
   on while the extracted WNS is negative and gains, six at most.
#. Each swapped cell goes back one flavour at a time (SLVT to LVT, LVT to
   RVT, never slower than in the base) while its setup slack stays above the
   same 25 ps, so SLVT stays only where LVT is not enough. The SPEF is read
   again, and the swaps back are undone if it shows a setup miss that was not
   there before them, or a larger one.
#. Hold by swaps one flavour slower on the cells of each failing hold path
   that keep at least 20 ps of setup slack.

The resizer times the nets of a cell that it swaps on global-route estimates,
and on this design they read about 20 ps faster than the extraction on the
worst paths. That is why the swaps aim past zero and are judged on the SPEF
after each pass (runs e1 to e3 below). Round 1 stops if SLVT exceeds 22% of
cells. Otherwise it lists the swaps, and ``eco/apply_swaps.tcl`` makes them on
a fresh copy of the base's database, in a session with no timer or router.
That copy keeps every wire and the fill, and passes the base's extraction on
(``eco_1.odb`` and ``eco_1.spef``). It stops if any net that the base routed
has lost its wire.

Round 2 (``eco/round_2.tcl``) reads round 1's database. Where nothing fails,
it writes that database as the revision unchanged. Otherwise it marks
registers, clock gates, macros and clock-tree cells dont-touch, sizes cells and
inserts buffers with the same 25 ps setup margin as round 1, repairs hold,
locks every cell whose footprint is unchanged, legalizes, and counts the added
and moved instances against the 4%. It then destroys the wires of every net
with a changed pin, routes them incrementally, refills with fillers of all
three flavours and extracts.

The detailed router lays again every net that has a global-route guide, over
the whole die, even on a routed database. In run p9 the base's own ECO round
upsized one buffer, and the router's first pass over the whole die ended with
401 violations, at about 20 minutes a pass. Both that round and round 2 then
kept guides only on the nets whose wires were destroyed and on the nets whose
guides came within 5 um of an added, resized or moved instance, and every
other net kept its wires as fixed shapes. On this design that did not make
the reroute cheap (run p10, ``runs/p10_clean_rebuild.rst``), and it did not
converge: the base's ECO stage stalled at about 430 spacing violations on M1
and M2 (run p15), and the page revision's round 2, with four hold buffers on
eight nets, at 361 (run pg4). Both now destroy every regular net's wires and
lay every net again from its guides, which took about 55 minutes on 14
threads on the base. A footprint change after routing therefore costs a whole
detailed route here, and the flow mends design rules before routing instead.

Four OpenROAD traps shape the scripts:

* The SLVT Liberty views must be read after the SLVT LEF, which joins the
  database after ``read_db``. Read before it, the cells are made dont-use
  (ORD-2056) and the resizer never offers them as swaps.
* A cell swap outside an incremental global route crashed in the router's
  callback (signal 11 in ``GRouteDbCbk::instItermsDirty``).
* In a session with the incremental route open, the swaps dropped the
  detailed wires of every net on a swapped cell (1,387 nets for 495 swaps in
  the trial on run p6r), with no message, whether or not the route was ended
  before the database was written. A plain ``swapMaster`` in a session
  without timer or router keeps them.
* With the incremental route opened before the extraction was read,
  ``repair_timing`` stopped with EST-0104 (inconsistent parasitics state) as
  soon as it sized or buffered. Round 2 follows the order of the base's own
  ECO round instead, which sized and buffered without this error on run p6:
  it reads the extraction, removes the fill, and only then opens the
  incremental route and reads the extraction again over its estimates.

Sign-off configuration
======================

``signoff/bigfork_ipf_1g0.toml`` includes the same locked limits and supply
sources as the base and repeats its shared settings (macros, unread inputs,
reset crossing, scan insertion, workload). It differs from the base's in
these points:

* The design file ``designs/bigfork_ipf_1g0.json`` gives ``clk`` a period and
  target of 1.0 ns. The locked ``core_clk`` entry binds the period check
  first, so the design file's ``target_ns`` holds the SDC to 1.0 ns, and the
  bench, gate-level runs and power take their period from it.
* The functional mode passes ``CORE_PERIOD_PS = 1000`` to the SDC.
* ``[frozen]`` starts from the base's ``6_final.odb`` and keeps ports, pins,
  pin order, outline, logic and clock tree. Placement is not kept, because a
  round may move up to 4% of the instances. The clock tree is kept because
  registers never move and no round touches a clock net.
* The goal ``eco_touched_pct`` bounds the instances added or moved to 4% of
  the base's cells.
* Equivalence is proved against the base's synthesized netlist.

Runs on base p7e
================

The rounds have run on a copy of the routed database of base run p7e
(``ECO_BASE``), with ``NUM_CORES=4``. Each row is a round's line from
``reports/eco_round_N.txt``, timed at 1.0 ns on the SPEF. Touched is the
share of added and moved instances in the base's 78,825 logic cells.

.. list-table::
   :header-rows: 1

   * - Run, round
     - WNS at SS
     - TNS at SS
     - WHS at FF
     - Added, moved, resized
     - Vt swaps
     - SLVT
     - Touched
   * - p7e, before the rounds
     - -36.5 ps
     - -482.4 ps
     - +9.6 ps
     - 0, 0, 0
     - 0
     - 0%
     - 0%
   * - e1, round 1 (commit 02f055c)
     - -16.1 ps
     - -51.6 ps
     - +9.6 ps
     - 0, 0, 0
     - 185
     - 0.05%
     - 0%
   * - e1, round 2 (commit 7b339a7)
     - not reached
     - not reached
     - not reached
     - 42, 2, 5
     - 251 by the resizer
     - not reached
     - 0.06%
   * - e2, round 1, stopped
     - -20.6 ps
     - -112.0 ps
     - +9.6 ps
     - 0, 0, 0
     - 161
     - 0.01%
     - 0%
   * - e3, round 1 (commit 5bfa2de)
     - +22.3 ps
     - 0
     - +9.6 ps
     - 0, 0, 0
     - 425
     - 0.11%
     - 0%
   * - e3, round 2
     - +22.3 ps
     - 0
     - +9.6 ps
     - 0, 0, 0
     - 0 more
     - 0.11%
     - 0%

* e1 ran round 1 as it stood before these runs: one pass of swaps, which the
  resizer ended at +4.0 ps on its estimates and the SPEF at -16.3 ps. Its
  round 2 sized and buffered on that database (the resizer's estimate reached
  +25.2 ps), legalized, and destroyed the wires of 159 nets. Its detailed
  route was stopped from outside in the first iteration at 27 GB, so it wrote
  no database, and its slack after rerouting is not known.
* e2 swapped cells back after every pass, judged on the same estimates, and
  lost slack (-25.0 ps, then -20.6 ps). It was stopped after two passes.
* e3 is the revision. Round 1 needed two passes (-12.6 ps, then +22.2 ps),
  kept 423 swaps back at +22.3 ps, and found no hold miss. Round 2 passed its
  database through, so every wire and the extraction are the base's.

``runs/e3_swap_passes.rst`` has the log lines and the sign-off of e3.
``signoff run ... --only equiv`` proved round 1's database of e1 and of e3
(``eco_1.odb``) equivalent to the base's synthesized netlist, each in its own
out folder, and the whole run below proved e3's final database. ``make
eco-1g0`` from p7e, run again into ``build/flow_1g0``, gave e3's 425 swaps and
netlist exactly.

What ran on e3, and what did not
--------------------------------

``signoff run signoff/bigfork_ipf_1g0.toml -D flow=... -D base=...`` ran whole
on e3 twice: first in e3's own folder, then with ``--record`` on the same
revision rebuilt by ``make eco-1g0`` in ``build/flow_1g0``. The second run
gives SIGNOFF OPEN with 28 checks passed and ``clocks`` open. Equivalence with
the base's synthesized netlist (9,137 registers, 1,784 macro inputs),
``[frozen]``, slack in both modes at SS, TT and FF, the bench and gate-level
runs at 1.0 ns, mutants, DRC, LVS, IR drop (5.72 mV on VDD), power (153.1 mW
at TT) and the goal ``eco_touched_pct`` (0) pass.

* ``clocks`` is open: the base's port register
  ``u_usefulness.g_macro[2].lookup[20]`` is 62.8 ps ahead of the port
  registers' mean at SS and 51.3 ps at TT, against 5% of the period (50 ps).
  The revision keeps the base's clock tree, so the fix comes with the base.
  ``signoff/pending`` lists it.
* ``record`` failed in the first run, since ``runs/signoff.csv`` had no row
  for the revision. The second run wrote its 17 figures there.

The own checks of ``make signoff-1g0`` pass on e3: Vt share (SLVT 0.11%,
against 25%), outline, scan shift through the revision's netlist and frozen
layout, and the fault cases of the Vt share and the frozen layout fail as they
should.

Runs on base p10s
=================

Run e4 (``runs/e4_rounds_on_p10s.rst``) took the same rounds to trial p10s,
the first base with the clock tree of run p9 (scan chains stitched by clock
leaf, 67,841 logic cells, which allows 2,714 added or moved instances). It ran
``make signoff-1g0`` with ``ECO_BASE`` and ``ECO_BUILD`` set to the trial's
folders and ``NUM_CORES=4``.

.. list-table::
   :header-rows: 1

   * - Run, round
     - WNS at SS
     - TNS at SS
     - WHS at FF
     - Added, moved, resized
     - Vt swaps
     - SLVT
     - Touched
   * - p10s, before the rounds
     - -28.5 ps
     - -319.7 ps
     - +3.0 ps
     - 0, 0, 0
     - 0
     - 0%
     - 0%
   * - e4, round 1 (four passes)
     - +3.9 ps
     - 0
     - +3.0 ps
     - 0, 0, 0
     - 286
     - 0.12%
     - 0%
   * - e4, round 2
     - +3.9 ps
     - 0
     - +3.0 ps
     - 0, 0, 0
     - 0 more
     - 0.12%
     - 0%

The passes took -28.5 ps to -3.7, -1.3, -0.4 and +3.9 ps, and stop once the
extracted WNS is positive, so the margin is smaller than e3's. Round 1's
database was proved equivalent on its own (``make equiv-1g0-round-1``). The
revision's sign-off passed slack in both modes at SS, TT and FF at 1.0 ns,
equivalence and ``[frozen]`` among 19 checks, and failed ``electrical`` on
the base's two slew pins. It was stopped from outside to keep memory for
another run's router, so e4 has no verdict. Its own checks passed, and its
hand-off views were built and read back (``doc/integration.rst``).

Runs on base p11
================

Run p11 (``runs/p11_clean_rebuild.rst``) is the first whole ``make signoff``
from a clean checkout with the revision included. Its rounds ran on the
base's final database with ``NUM_CORES=8`` as soon as it was written, beside
the base's sign-off. The base has 67,860 logic cells, which allows 2,714
added or moved instances.

.. list-table::
   :header-rows: 1

   * - Run, round
     - WNS at SS
     - TNS at SS
     - WHS at FF
     - Added, moved, resized
     - Vt swaps
     - SLVT
     - Touched
   * - p11, before the rounds
     - -28.9 ps
     - -297.5 ps
     - +2.3 ps
     - 0, 0, 0
     - 0
     - 0%
     - 0%
   * - p11, round 1 (three passes)
     - +1.2 ps
     - 0
     - +2.3 ps
     - 0, 0, 0
     - 300
     - 0.11%
     - 0%
   * - p11, round 2
     - +1.2 ps
     - 0
     - +2.3 ps
     - 0, 0, 0
     - 0 more
     - 0.11%
     - 0%

The passes took -28.9 ps to -2.1, -1.3 and +1.2 ps. Sign-off of the revision
reads +2.7 ps at SS and +2.3 ps hold at FF, and passed electrical, slack (36
of 36), clocks (10 of 10, so the base's tree meets 5% of 1.0 ns at every
port register), equivalence, ``[frozen]``, IR drop (5.52 mV on VDD), DRC,
LVS, mutants and the goal ``eco_touched_pct`` (0), and ended with
``SIGNOFF PASS bigfork_ipf_1g0: 30 passed; not applicable: antenna, levels,
faults, record``. Its 17 figures are in ``runs/signoff.csv``. Of the own
checks of ``make signoff-1g0``, round 1's equivalence, the Vt share, the
outline, the scan shift and the frozen layout passed, with their fault cases;
the read-back of the hand-off views was still running when the session that
ran it ended.

The release run p11r (``runs/p11r_release.rst``, commit f549570) reran
``make signoff`` on p11's databases with ``--release``. No stage's inputs
had changed, so the rounds were not run again. Both levels gave SIGNOFF
PASS with 31 checks, ``record`` among them (19 of 19 of the revision's
figures within 2% of ``runs/signoff.csv``), and every own check of
``make signoff-1g0`` passed, the hand-off read-back included::

   SIGNOFF PASS bigfork_ipf_1g0: 31 passed; not applicable: antenna, levels, faults
   make signoff: bigfork_ipf_1g0, signoff exit 0, own checks exit 0

The 1.0667 GHz grade
====================

A third revision, ``bigfork_ipf_1g067``, runs ``core_clk`` at 1/3 of the
3.2 GHz channel clock, 1.0667 GHz (937.5 ps). It is built from the same base
database under the same rules as the 1.0 GHz revision, and that revision's
scripts are not changed. ``make eco-1g067`` writes it to
``$(FLOW_BUILD)_1g067``, ``make signoff-1g067`` signs it off with the same own
checks, and ``make handoff-1g067`` writes its views. Its configuration,
``signoff/bigfork_ipf_1g067.toml``, differs from the 1.0 GHz one only in the
design file (``designs/bigfork_ipf_1g067.json``, target 0.9375 ns), the
period passed to the SDC (``CORE_PERIOD_PS = 937.5``) and its build folder.

``make measure-1g067`` (``eco/1g067/measure.tcl``) times the base at 937.5 ps
on its extraction before any round and writes the failing endpoints by path
class, with the delay shares of each class's worst path and what SLVT on all
of its cells would gain (run g0, ``runs/g0_measure_937ps.rst``). Cells are
60 to 88% of every worst path, and SLVT on them gains 161 to 272 ps against
deficits of up to 91 ps, so the first attempt is Vt swaps alone.

Round 1 (``eco/1g067/round_1.tcl``) swaps on the base's extraction, with no
router or resizer started, so each swap is timed on the wires that it keeps.
Each pass takes every cell of the worst path to each endpoint under the aim
one flavour faster at once, LVT only in the first pass. A recovery step then
tries the swapped cells with 30 ps to spare one flavour slower, and a hold
step sets back the swapped cells of every path under 2 ps of hold, with the
scan enable free, and holds them there. The round aims at +10 ps at SS, since
sign-off's own extraction read 1.3 and 1.5 ps more slack than the flow's on
the two earlier levels, and stops on the aim, on 22% SLVT, or when a pass
gains less than 0.5 ps of WNS and 1% of TNS. ``eco/apply_swaps.tcl`` makes the
swaps on a fresh copy of the base database, and ``eco/1g067/final.tcl``
writes it as the revision with the base's extraction.

.. list-table::
   :header-rows: 1

   * - Run, round
     - WNS at SS
     - TNS at SS
     - WHS at FF
     - Added, moved, resized
     - Vt swaps
     - SLVT
     - Touched
   * - p12, before the rounds
     - -91.4 ps
     - -29,213.0 ps
     - +2.3 ps
     - 0, 0, 0
     - 0
     - 0%
     - 0%
   * - g1, round 1 (two turns)
     - +10.2 ps
     - 0
     - +2.1 ps
     - 0, 0, 0
     - 5,322
     - 1.38%
     - 0%

The recovery was undone in both turns, because the worst slack ended below
its figure before it, so the grade keeps every swap, more than its timing
needs (``runs/g1_round_1_1g067.rst``). No second attempt was needed.

Runs on base p15
================

Commit cd1a778 mended two faults of the training unit in the RTL, so the base
was built again (runs p14 and p15, ``runs/p14_training_fix.rst``) and both
revisions' rounds ran unchanged on its final database. The base has 68,280
logic cells, which allows 2,731 added or moved instances. Its ECO stage moved
one register's clock pin to a leaf buffer and laid every net again, so the
revisions start from +16.6 ps at 1041.7 ps.

.. list-table::
   :header-rows: 1

   * - Revision, round
     - WNS at SS
     - TNS at SS
     - WHS at FF
     - Vt swaps
     - SLVT
     - Added or moved
   * - 1.0 GHz, before the rounds
     - -25.1 ps
     - -624.0 ps
     - +3.2 ps
     - 0
     - 0%
     - 0
   * - 1.0 GHz, round 1 (two passes, 175 swaps set back)
     - +0.5 ps
     - 0
     - +0.3 ps
     - 229
     - 0.12%
     - 0
   * - 1.0 GHz, round 2
     - +0.5 ps
     - 0
     - +0.3 ps
     - 0 more
     - 0.12%
     - 0
   * - 1.0667 GHz, before the round
     - -87.6 ps
     - -34,018.9 ps
     - +3.2 ps
     - 0
     - 0%
     - 0
   * - 1.0667 GHz, round 1 (two turns)
     - +10.1 ps
     - 0
     - +3.0 ps
     - 1,508
     - 0.53%
     - 0

Round 1 of the 1.0 GHz revision stops once the extracted WNS is positive, and
its second pass left hold at FF at -1.9 ps, which setting back 175 swaps
brought to +0.3 ps. Both revisions keep every wire of the base.
Sign-off of run p15 reads +2.1 ps of setup at SS and +0.3 ps of hold at FF
on the 1.0 GHz revision, and +8.5 ps and +3.0 ps on the grade, and gave
``SIGNOFF PASS`` on both, with the goal ``eco_touched_pct`` at 0.

The page revision
=================

The page revision, ``bigfork_ipf_page``, is a functional ECO on the 960 MHz
base: sequential prefetch stops at the 4 KiB page boundary (block
specification, Sequential unit, Page limit). It keeps the base's clock,
constraints, macros, pins, power grid, clock tree, registers and scan chains,
and it is built from the base's final routed database, the way a late logic
fix is made on a block that has been closed.

Sources
-------

``rtl/`` and ``tb/`` stay frozen, so the base and both timing revisions
rebuild exactly as released. The change is two patches, ``eco/page/rtl.patch``
(``ipf_sequential.sv`` only) and ``eco/page/tb.patch`` (the reference model and
the bench, with a header that lists every run whose expectations changed).
``make page-sources`` copies ``rtl/`` and ``tb/`` to ``build/page_src`` and
applies both, and ``designs/bigfork_ipf_page.json`` points at the copies.
``signoff lock`` still compares ``tb/`` with the locked testbench. ``make
page-synth`` synthesizes the patched RTL with the base's settings into
``$(FLOW_BUILD)_page``, and that netlist is the level's reference for
equivalence (``files.synth``).

The patch adds no register and no configuration bit. It leaves the base's run
update as it is and forms the page limit beside it: the room left in L's page
and the cut are computed for each case of the run update from that case's own
base, count and L, so they wait only for the same case select, and a refused
line is compared with each lane separately. The patch marks a few of the base's
signals with ``keep`` (F + 1 after the lookups, the case terms, the refusal,
the proposal base and distance and the gated count), so that they stay nets in
the changed netlist and the logic ECO can match them in the base.

Logic ECO
---------

The base is synthesized flat, and ABC maps the changed RTL differently
throughout, so no gate of the two netlists can be matched by name or by
structure. ``eco/page/cone.py`` therefore matches nets by function:

* Both synthesized netlists are simulated on the same 8,192 vectors of
  register, macro and port values. The line registers of one bus are drawn near
  a common line of each vector, with page ends and the top line favoured, so
  that the unit's compares and gaps are exercised.
* Registers whose D signatures differ are the changed endpoints. The cells of
  the changed netlist in their fan-in are copied, back to nets whose signature
  a base net has (or its complement, through an added inverter). Of several
  equal base nets the one with the fewest cells behind it is used, and only
  nets whose driver is still in the routed database are offered.
* Every register of the sequential unit is then proved with Yosys's SAT solver
  on a miter of the changed netlist against the patched one, and each
  counterexample joins the vectors until the miter is proved. Only the unit's
  RTL changed, so no register outside it can differ, and sign-off's ``equiv``
  proves the whole block.

The script that it writes, ``eco/page/cone.tcl``, is committed and is what the
round runs, so every added cell and connection can be read in the repository.
``make page-cone`` writes it again from the netlists and stops if it differs.
It uses three commands of ``eco/page/edit.tcl``: ``add_cell`` (a cell and its
output net), ``connect`` and ``move_input`` (a register's D pin moves to the
new cone). A sweep then removes every logic cell left without a load.

Layout
------

``eco/page/round.tcl`` runs the cone on the base's final database, places each
new cell at the mean location of its placed neighbours and legalizes with every
other cell locked, so a move of an existing cell fails the round. The resizer
then buffers and sizes, with registers, clock gates, macros and the clock tree
held, and every cell of the base whose footprint is unchanged is locked again
for the second legalization, so only new and resized cells move. The round
writes the placed database and the nets with a new, moved or removed pin.
``eco/page/route.tcl`` then lays every net again from new global routes with
the base flow's settings, repairs hold on those routes with the base flow's
margin (only the new buffers move), and routes in detail over the whole die.
The cells, the clock tree's buffers and the power grid stay as they are.
``eco/page/finish.tcl`` fills, writes the views
and extracts, and ``eco/page/groups.tcl`` times the unit's changed registers
on the base's extraction and on the revision's. ``make page-checkpoint`` stops
the round before routing and writes the checkpoint.

Routing only the changed nets
-----------------------------

The round touches 1,896 nets, and we tried to lay only those and keep every
other wire. Two ways were measured (run pg2, ``runs/pg2_page_route.rst``), and
neither is in the flow:

* In a scratch database cut to 2 um around the listed nets' global routes,
  every other net was made special, with its wires as fixed shapes, and the
  routed wires were spliced back into the placed database. On a test of 306
  nets of the base every other wire stayed as it was, but sign-off's routing
  rules found 82 Corner_Spacing violations on M2 and M3, each between a routed
  net and a held one. The router checks no corner spacing against fixed
  shapes. Guards over the corners and rerouting the held neighbours did not
  converge in three passes.
* In the whole database, the listed nets alone got guides and every other net
  kept its wires without guides. Global routing then routed only the 1,896
  listed nets, but detailed routing still worked through the whole die: pin
  access took 7.2 minutes and the first iteration had reached 30% after
  12.7 minutes with 2,284 violations and 27.8 GB, on four threads. It was
  stopped there, because memory would not allow it beside the whole-die run.

A third way kept only the clock nets' wires, without guides, and laid every
signal net again. The router came down to 244 violations in its fourth pass
(70 of metal spacing on M1, 168 on M2) and held there in the fifth, so it was
stopped. The router writes its marker report only at its end, so where they
lay was not read. We take the fixed clock wires to be the cause, since the
same route with every net free converges in the base flow. Laying every
net again costs one detailed route of the block, as measured below, and
changes every wire. It keeps the cells and the power grid, which the frozen
items of the level's sign-off cover.

Checkpoint
----------

The checkpoint decides whether the RTL patch is ready for layout. It was run on
the released base database (run p13) with five versions of the patch, each
with every bench run passing, and each cone proved by SAT (run pg1,
``runs/pg1_page_checkpoint.rst``). Slack is the worst setup at SS of the
unit's changed registers, on placement estimates, with the cone's cells as
synthesized, placed beside their neighbours and the loads buffered, before any
sizing:

.. list-table::
   :header-rows: 1

   * - Patch
     - Cone cells
     - ``run_next``
     - ``proposal_count``
     - ``proposal_base``
     - ``proposal_first_distance``
   * - A: limit after the base's select, cut judged on F + 1
     - 805
     - not measured
     - -487 ps (the resizer's first figure)
     - not measured
     - not measured
   * - B: room and cut formed for each case (committed)
     - 789
     - -435 ps
     - -190 ps
     - -137 ps
     - -141 ps
   * - C: B with R compared with each lane and F + 1 after the lookups kept
     - 1,430
     - -528 ps
     - -469 ps
     - -316 ps
     - -340 ps
   * - D: B with R compared with each lane
     - 1,327
     - -617 ps
     - -514 ps
     - -350 ps
     - -303 ps
   * - E: B with the refusal first in the last select
     - 1,319
     - -698 ps
     - -467 ps
     - -301 ps
     - -300 ps

On the same estimates the base's ``run_next`` inputs have +71.6 ps. Small
changes of the RTL move the cone between 789 and 1,430 cells and its slack by
up to 260 ps, because ABC maps the patched RTL afresh each time and the match
follows whatever nets it finds. The match knows function but not timing, so
the cone taps some base nets late, and its cells come as synthesized, at the
smallest drive, with up to 82 loads on one select.

Sizing closes the gap. In the round, version B's cone is placed, buffered and
then repaired with 10 ps of setup margin, the base's registers, clock gates,
macros and clock tree held: the resizer inserted 150 buffers, resized 244
cells (80 upsized, 164 to a faster flavour), cloned 8, swapped pins on 49 and
removed 3 buffers, in one pass. The checkpoint then reads, on placement
estimates at SS (``reports/checkpoint.txt``):

.. list-table::
   :header-rows: 1

   * - Registers
     - Setup before
     - Setup after
     - Hold at FF before
     - Hold at FF after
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

The round stops when the unit's registers miss by more than 10 ps after
sizing. Version B passes, so the layout work went ahead on it. The round added
789 cells of the cone and 175 of the repair, removed 46 cells that the sweep
and the resizer freed, moved 24 resized cells and left 1,896 nets to route,
in 579 s on four threads. Added and moved instances are 988, 1.5% of the
base's 67,860 logic cells, against the 4% goal.

Routed revision and sign-off
----------------------------

The routed revision (run pg2) shows that the checkpoint on placement
estimates was too kind. Sign-off reads the unit's ``run_next`` at -186.6 ps,
so the level is not signed off. The table sets it beside the base, both from
sign-off with 5% OCV on the extraction (the base's run p13r, the revision's
run pg2):

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, 960 MHz
     - Page revision
   * - Placed cells
     - 67,860
     - 68,896 (1,084 added, 48 removed, 24 moved; 1.63% touched)
   * - Cell area
     - 9,607 um2
     - 9,701 um2
   * - Wire
     - 861 mm
     - 886 mm, every net laid again (46,452 differ from the base)
   * - Setup at SS, TT, FF (func)
     - +14.1, +195.4, +246.0 ps
     - -186.6, +167.5, +270.5 ps
   * - Hold at SS, TT, FF
     - +8.2, +10.2, +2.3 ps
     - +17.4, +9.6, +1.0 ps
   * - Slew limit
     - 0 pins over
     - 58 pins over at SS, 16 at TT, 8 at FF
   * - Power at TT, workload
     - 149.2 mW
     - 149.5 mW
   * - Leakage at TT
     - 2.627 mW
     - 2.627 mW

Everything else in the level's sign-off passes, with the gate-level bench
on the revision's netlist, routing rules, DRC, LVS, the grid and IR drop
(5.38 mV), and so do the revision's own checks. The ``record`` item has no row
for this level yet, since no run has been recorded with ``--record``.

The worst failing paths run through the cone to the unit's changed registers,
whose four groups read -187.2 to -4.9 ps in the flow's report of run pg2. The
cone's cells were sized on placement estimates, several remain at the
smallest drive, and the routed wires from the cone to the sequential unit's
registers are longer than those estimates priced them. The slew misses lie
on the base's own nets, which the base's routes kept within the limit, so
they come from laying every net again. The next round must size the cone on the routed extraction and
then lay the level again, which costs another whole-die route.
