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
the revision: the Vt share at the specification's 25%, the outline and the
scan shift through the revision's netlist. The four-state simulation reads the
synthesized netlist, which the rounds do not change.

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

Fill, decap and tap cells are not counted. The base has 72,221 logic cells
and macros in run p6r, which allows 2,888 added or moved instances there.

Rounds
======

Round 1 (``eco/round_1.tcl``) reads the base's database with the SLVT LEF and
libraries added, and its SPEF for each corner. It reports WNS and TNS at SS
and hold at FF and SS with the 1.0 ns clock, then changes only threshold
flavours:

#. Setup by Vt swaps to the fastest flavour that helps.
#. Each swapped cell goes back one flavour at a time (SLVT to LVT, LVT to
   RVT, never slower than in the base) while its setup slack stays above the
   5 ps margin, so SLVT stays only where LVT is not enough.
#. Hold by swaps one flavour slower on the cells of each failing hold path
   that keep at least 20 ps of setup slack.

Swaps move no wire, so the base's SPEF is read again after each step. Round 1
stops if SLVT exceeds 22% of cells. Otherwise it lists the swaps, and
``eco/apply_swaps.tcl`` makes them on a fresh copy of the base's database, in
a session with no timer or router. That copy keeps every wire and the fill,
and passes the base's extraction on (``eco_1.odb`` and ``eco_1.spef``). It
stops if any net that the base routed has lost its wire.

Round 2 (``eco/round_2.tcl``) reads round 1's database. Where nothing fails,
it writes that database as the revision unchanged. Otherwise it sizes cells
and inserts buffers, locks every cell whose footprint is unchanged,
legalizes, and counts the added and moved instances against the 4%. It then
destroys the wires of every net with a changed pin, routes them
incrementally, refills with fillers of all three flavours and extracts.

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
