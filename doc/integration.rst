==============================
Bigfork-IPF integration notes
==============================

Bigfork-IPF is one flat hard block, ``bigfork_ipf``, placed beside a core's
front end. The fetch stream and the I-cache events arrive on the west edge, the
L2 request and response channels on the east edge, and the scan ports on the
south edge. The block's behaviour at the ports is in the Bigfork-IPF interface
specification.

Three revisions are delivered. They share the outline, the pins, the power
grid, the keep-out, the macros and the clock tree, so one floorplan of the
core serves all three. They differ in the cells that the ECO rounds of the
1.0 GHz revision and of the 1.0667 GHz grade swap, resize or add, and so in
their netlist, GDS and timing views.

.. list-table::
   :header-rows: 1

   * - Revision
     - ``core_clk``
     - Built from
     - Views
   * - base (volume bin)
     - 960 MHz, 1041.7 ps
     - ``build/flow/6_final.odb`` by ``make handoff``
     - ``build/flow/handoff/bigfork_ipf*``
   * - 1.0 GHz (top bin)
     - 1.0 GHz, 1000 ps
     - ``build/flow_1g0/6_final.odb`` by ``make handoff-1g0``
     - ``build/flow_1g0/handoff/bigfork_ipf_1g0*``
   * - 1.0667 GHz (speed grade)
     - 1.0667 GHz, 937.5 ps
     - ``build/flow_1g067/6_final.odb`` by ``make handoff-1g067``
     - ``build/flow_1g067/handoff/bigfork_ipf_1g067*``

The three revisions above request sequential lines past the end of a 4 KiB
page. A fourth level, the page revision ``bigfork_ipf_page``, keeps every
sequential request inside the page of the block that caused it (interface
specification, sequential depth). It is the base with a patched sequential
unit and keeps the base's clock, outline, pins, grid, macros and clock tree,
so it would drop into the same floorplan. It has no routed database and no
hand-off views yet, so no delivered view carries the change.

In all three, the LEF macro, the GDS top cell, the Liberty cell and the
netlist module are named ``bigfork_ipf``, so any revision drops into the same
instance. The Liberty libraries are named after the revision and corner
(``bigfork_ipf_slow``, ``bigfork_ipf_1g0_slow``, ``bigfork_ipf_1g067_slow``).

Outline and pins
================

The die is 146.286 um (east to west) by 287.280 um (north to south). Signal
pins are 0.192 um deep at the die edge, on M4 and M6 on the west and east
edges and on M5 and M7 on the south edge. The LEF gives each pin's exact
place.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Position (um from the die's south-west corner)
   * - ``rst_n``
     - west
     - y = 89.05
   * - ``ic_valid``, ``ic_kind``, ``ic_line_0``, ``ic_line_1``
     - west
     - y = 89.7 to 142.8
   * - ``clk``
     - west
     - y = 143.63, on M4
   * - ``fb_valid``, ``fb_addr_0``, ``fb_addr_1``, ``fb_ready``
     - west
     - y = 144.4 to 198.3
   * - ``l2_rsp_data``, ``l2_rsp_valid``
     - east
     - y = 89.2 to 150.9
   * - ``l2_req_line``, ``l2_req_tag``, ``l2_req_ready``, ``l2_req_valid``
     - east
     - y = 151.8 to 198.1
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - x = 15.7 to 130.6

Keep-out
========

The northeast corner holds the core's droop detector and process monitor. The
keep-out is the core's northeast 30 x 30 um and the 2.16 um margin beyond it to
the die corner, so it runs from (114.126, 255.120) um to (146.286, 287.280) um
in the block's coordinates. Inside the block it is a placement blockage with
routing obstructions on M1 to M7, and it holds no cell, pin, rail, strap or
wire of the block.

The hand-off LEF covers every layer that the block uses (M1 to M7 and the
threshold implant layers) with obstructions, and cuts the keep-out out of each
of them, so the LEF draws nothing there on any layer. The GDS holds nothing
there either, apart from the die area outline (DIEAREA, 235/0), which covers
the whole die. The monitors and their wiring may use any layer in it. The five
M7 strap pairs that run toward it stop at y = 255.048 um.

Power
=====

* The block's supply pins are its M7 straps, 0.544 um wide, running north to
  south over the whole core: one VDD and VSS pair every 5.4 um, VDD 0.672 um
  east of VSS, the first VSS at x = 4.588 um.
* The core must bring its M8 supply straps across the block and land them on
  those pins: one VDD and VSS pair every 21.6 um, VSS 2 um north of VDD, the
  first VDD 2.24 um above the die's south edge. The block's drop figures hold
  for those landing points only. Fed at the block's edge alone, the M7 straps
  drop more than 100 mV.
* The static drop inside the block is held to 2% of the supply on each rail.
  The block is the only level, so it uses the whole budget. A core grid that
  adds its own drop must share the 2% out between the levels, since the drops
  add. Sign-off of run p15 read 5.42 mV on VDD and 5.03 mV on VSS at 960 MHz
  from these landing points, and 5.80 mV on VDD and 5.58 mV on VSS for the
  1.0667 GHz grade (estimates, see below).

Clock
=====

* ``clk`` is the core clock, 3/10 of the 3.2 GHz channel clock (960 MHz), or
  1.0 GHz in the top bin, or 1/3 of the channel clock (1.0667 GHz) in the
  speed grade. It is generated outside the block, and the block
  has no divider. In scan shift the same pin carries the 100 MHz scan clock.
* The clock must run during reset, since the reset is synchronized inside.
* The block's tree starts at ``clk`` and reaches every register and the 24
  macro clock pins. Port budgets count from the mean clock arrival at the
  block's registers, so the core's tree must clock the neighbouring port
  registers at that mean, which means it must reach ``clk`` earlier by the
  block's insertion delay.

The insertion delay, from the base's views of run p11 (commit 2d2ca9d):

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock tree path in the Liberty model (min to max, rise)
     - Mean register arrival, ideal edge at ``clk``
     - Mean register arrival, with the SDC's ``BUFx4`` driver
   * - SS
     - 327.3 to 503.0 ps
     - 380.0 ps
     - 403.5 ps
   * - TT
     - 245.0 to 373.9 ps
     - 284.3 ps
     - 298.7 ps
   * - FF
     - 198.3 to 301.6 ps
     - 230.4 ps
     - 240.2 ps

The tree balances the port registers to their mean. The project's clock
report on p11's final database puts every port register within 14 ps of the
registers' mean at SS (-12 to +14 ps), within 10 ps at TT and within 8 ps at
FF, against the limit of 5% of the period (52.1 ps at 960 MHz, 50.0 ps at
1.0 GHz, 46.9 ps at 1.0667 GHz). The registers' arrivals spread over 155 ps at SS.

The 1.0 GHz revision and the grade keep the base's clock tree, since their ECO
rounds touch no clock net, so these figures apply to them as well.

Port budgets
============

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Budget left to the neighbour
     - Driver and load assumed
   * - ``fb_``, ``ic_``
     - west
     - 40% of the period (417 ps at 960 MHz, 400 ps at 1.0 GHz, 375 ps at
       1.0667 GHz)
     - ``BUFx2_ASAP7_75t_R``, 5 fF
   * - ``l2_``
     - east
     - 50% (521 ps, 500 ps, 469 ps)
     - ``BUFx2_ASAP7_75t_R``, 10 fF
   * - ``scan_``
     - south
     - 50% of the scan period
     - ``BUFx2_ASAP7_75t_R``, 5 fF

Every budget holds for setup. For hold, an input may change from the mean clock
arrival on, and an output holds until then (``-min 0`` in the SDC).

``l2_req_ready`` pops the block's two-entry output buffer in the same cycle,
so it must arrive within its 50% budget and must not be pipelined by the
neighbour.

Reset
=====

``rst_n`` is asynchronous, active low, and may assert and release at any time
while the clock runs. The block synchronizes it with two flops. With A the
first edge at which the synchronizer takes ``rst_n`` low and R the first edge
at which ``rst_n`` is high again, the internal reset ends at edge X, which is
R + 1 or R + 2. A ``rst_n`` that rises close to edge R can leave the first
flop undecided there, and it then takes the high value one edge later. No
neighbour can tell which end occurred.

* ``fb_ready`` and ``l2_req_valid`` fall just after edge A + 1. Transfers up to
  edge A + 1 complete. The fetch sender and the L2 see the ready or valid fall
  and need no other rule.
* ``ic_`` and ``l2_rsp_`` have no ready. Events and packets sampled from edge
  A + 1 through edge X are ignored.
* Edge X + 1 is the first at which every port takes a transfer. Senders on
  ``ic_`` and ``l2_rsp_`` must start only after the later end of the range, at
  edge R + 3 or later, since an event or packet at R + 2 is lost when X is
  R + 2. Instead of counting edges, a sender can wait for ``fb_ready``, which
  rises just after X: the first edge at which ``fb_ready`` is sampled high
  after a reset is X + 1.

L2 rules
========

* Requests are valid/ready. A presented request holds until accepted.
* A request's tag is outstanding from its handshake to its completion. The L2
  must return each completion exactly once, and never before the handshake.
  The block ignores a completion for a tag that is not outstanding.
* After a reset the block forgets the requests that were outstanding. The L2
  must complete or drop every outstanding request of this block before edge
  R + 258. The block may issue again and reuse those tags from edge X + 257,
  which is R + 258 at the earlier end. A completion that arrives later for a
  tag issued before the reset could free a tag issued after it, and two
  requests would then share a tag.
* Configuration packets share the response channel. They can be sent at any
  time from edge R + 3 on (see Reset), and take effect two edges after they
  are sampled.

Configuration packets
=====================

.. list-table::
   :header-rows: 1

   * - ``l2_rsp_data``
     - Meaning
   * - [63:62] = 0, [4:0] = tag
     - completion
   * - [63:62] = 1, [59:56] = register, [31:0] = value
     - configuration write
   * - [63:62] = 2 or 3
     - ignored

The registers are listed in the interface specification. After a reset they
hold their reset values, so the core's L2 interface must write them again
after each reset if it wants other values.

Scan
====

* Eight chains run from ``scan_in[7:0]`` to ``scan_out[7:0]`` and shift at up
  to 100 MHz with ``scan_en`` high. Each stage inverts, since the ASAP7 scan
  flop has only an inverted output.
* ``scan_en`` must be low in functional mode. It also drives the test enable
  of every clock gate, so every register shifts while it is high.
* Scan capture of the macros is not provided. The table and record macros are
  cleared by the block after each reset.

Hand-off views
==============

``make handoff`` writes the base's views, ``make handoff-1g0`` the 1.0 GHz
revision's and ``make handoff-1g067`` the grade's, each from its own final
routed database (``flow/handoff.tcl``).
The abstract and the netlist come from one OpenROAD session, and every other
view except the copied GDS from a session of its own.

.. list-table::
   :header-rows: 1

   * - File (base; the revisions add ``_1g0`` or ``_1g067`` to the name)
     - Contents and how it is made
   * - ``bigfork_ipf.gds``
     - the final GDS, with the kit's cell layouts; the SRAM macros are empty
       cells, since the kit has no layout for them
   * - ``bigfork_ipf.lef``
     - ``write_abstract_lef -bloat_occupied_layers``, with the keep-out cut
       out of every obstruction; the session refuses to write it if a pin or
       obstruction lies in the keep-out
   * - ``bigfork_ipf.v``
     - the final netlist without taps and fillers, with the scan flops and
       the clock tree
   * - ``bigfork_ipf_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - ``write_timing_model`` at SS, TT and FF, one corner loaded per session
   * - ``bigfork_ipf_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - OpenRCX extraction in the same session as each model
   * - ``bigfork_ipf_func.sdc``, ``bigfork_ipf_shift.sdc``
     - each mode's constraints, resolved by ``write_sdc``

Points an integrator should know:

* Each Liberty model is written in a session that loads its corner alone.
  With several corners loaded, the fast model took the slow corner's
  clock-to-output, which hides hold misses at the top.
* The models are written from the functional SDC without its
  ``set_driving_cell`` lines. ``write_timing_model`` otherwise adds the
  clock port's driver (about 25 ps) to every arc, and hold at the top reads
  better than flat timing. Their clock arcs therefore start at an ideal edge
  on ``clk``, and the top's own clock driver comes on top.
* A model has one delay per arc, the late one of its corner. The clock tree
  path arcs give the range of the insertion delay, and the setup and hold
  arcs of the inputs already contain it.
* The models time the functional mode. Scan shift at the top is timed from
  the shift SDC on the netlist and SPEF.
* The kit has one set of extraction rules, so the three SPEF files hold the
  same parasitics. Sign-off times SS, TT and FF with them as well.
* The project's SDCs take their period from ``CORE_PERIOD_PS`` and their port
  budgets from the sign-off installation's helper. The hand-off SDCs are
  written from a session that read them with every corner loaded. They hold
  plain numbers, name only ports, pins, cells and library cells, and count the
  port delays from the clock pin of the register nearest the mean arrival at
  every corner (``-reference_pin``). Times are in ps and capacitances in fF.

Read-back
=========

``make handoff-check`` (``handoff-check-1g0`` and ``handoff-check-1g067`` for
the revisions) opens the views
as an integrator would, with ``scripts/handoff_check.tcl``. Every session
runs without the variables that the project's SDCs read, and any error or
warning, a missing view, or a session that stops before its end fails the
check.

* The SDCs must hold no ``source``, no variable and no file path.
* A fresh OpenROAD session reads the kit's technology LEF, its RVT cell LEF
  and SS Liberty, and the block's LEF and SS Liberty. It checks that each
  signal pin lies on its edge, that VDD and VSS are M7 pins, that the
  obstructions cover each of M1 to M7 except the keep-out, and that nothing
  lies in the keep-out. Every LEF pin must have a Liberty port of the same
  direction and back, every output a clock-to-output arc, and every input
  that has a load a setup and a hold arc (the reset only its setup bound, the
  scan enable none in the functional mode).
* It then links ``scripts/handoff_top.v``, a top with the block and a kit
  flop and buffer on ``fb_valid[0]``, ``fb_ready``, ``l2_req_ready`` and
  ``l2_req_valid``, places the block and the cells beside their pins, and
  times the four paths at SS with wire estimates. The top's clock is
  propagated and its flops are clocked at the midpoint of the model's
  insertion delay. With an ideal clock, OpenSTA takes the insertion delay off
  the block's arcs once more, and on these views setup then read 320 ps low
  and hold 484 ps high.
* KLayout reads the GDS. Its top cell must be ``bigfork_ipf``, and no shape
  but the die area outline may lie in the keep-out.
* Each mode's SDC is read alone on the netlist and that corner's SPEF, the
  functional mode at SS and the shift mode at FF.

``make handoff-check-fault`` shows it failing on a LEF without its east pins
(``no LEF pin for Liberty port l2_req_ready``), a Liberty without the arcs of
``l2_req_ready`` (``no setup arc``, and no path through the pin), a
functional SDC that sources a file, and a GDS with an M5 wire across the
keep-out (``shapes in the keep-out: 1 on 50/0``).

Results on the base's views of run p11 (commit 2d2ca9d), written and read
back by its ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Path in the top at SS, 1041.7 ps
     - Setup slack
     - Hold slack
     - Arrival at the block's pin
   * - flop to ``fb_valid[0]``
     - 475.0 ps
     - 257.6 ps
     - 533.2 to 535.6 ps
   * - flop to ``l2_req_ready``
     - 608.9 ps
     - 256.0 ps
     - 536.9 to 540.6 ps
   * - ``fb_ready`` to flop
     - 598.9 ps
     - 361.9 ps
     - 758.6 to 759.2 ps
   * - ``l2_req_valid`` to flop
     - 696.5 ps
     - 256.0 ps
     - 657.9 to 667.6 ps

* The LEF has 322 pins (320 signals, VDD and VSS), every one on its edge, and
  the keep-out from (114.234, 255.120) um to the corner is free on every
  layer. The Liberty has 450 arcs. The 64 inputs without load and arcs are the
  ones that the block does not read: ``fb_addr_0[5:0]``, ``fb_addr_1[5:0]``
  and 52 bits of ``l2_rsp_data``.
* The functional SDC, read alone on the netlist and SS SPEF, gives setup
  +12.8 ps and hold +8.2 ps at SS, the flow's own figures for the final
  database. Sign-off reads +14.1 ps setup at SS on the same database.
* The flat read shows the functional outputs changing from 516.1 ps
  (``l2_req_line[4]``) to 838.0 ps (``fb_ready``) after the edge at ``clk``.
  The model carries only the late delay of each arc, so hold at the top on
  the block's outputs reads optimistic from the model. The core must rely on
  the ``-min 0`` output budget, or time these paths flat on the netlist and
  SPEF.
* The slacks in the table are not sign-off figures. They show that the views
  can be timed together, with a top whose own path takes about 120 ps of the
  neighbour's budget.

The revision's views of run p11's databases were written and read back by
the release run p11r (``runs/p11r_release.rst``, commit f549570), with
``make handoff-check-1g0``. The check passed with the same pins, arcs and
keep-out as the base's. At 1000 ps the top's paths keep the base's hold
slacks and arrivals, and setup loses the 41.7 ps of period:

.. list-table::
   :header-rows: 1

   * - Path in the top at SS, 1000 ps
     - Setup slack
     - Hold slack
   * - flop to ``fb_valid[0]``
     - 433.3 ps
     - 257.6 ps
   * - flop to ``l2_req_ready``
     - 567.2 ps
     - 256.0 ps
   * - ``fb_ready`` to flop
     - 557.2 ps
     - 361.9 ps
   * - ``l2_req_valid`` to flop
     - 654.8 ps
     - 256.0 ps

* The slow model's clock insertion runs from 327.3 to 503.0 ps.
* The revision's functional SDC, read alone on its netlist and SS SPEF,
  gives setup +1.2 ps and hold +8.2 ps at SS, the rounds' own figures.
  Sign-off reads +2.7 ps setup at SS on the same database.
* The shift SDC, read alone at FF, gives hold +5.4 ps, as for the base.

The grade's views of run p13 (commit 38d8630, ``runs/p13r_release.rst``)
were written by ``make handoff-1g067`` and read back by ``make
handoff-check-1g067`` in the same run, and the check passed with the same
pins, arcs and keep-out as the base's. Its LEF obstructions also cover the
SLVT implant layers (``SLVTN``, ``SLVTP``), since the grade has SLVT cells. At
937.5 ps the top's paths into the block keep the base's hold slacks and lose
104.2 ps of setup with the period. The paths out of the block are faster than
in the base, since the round swapped cells on them, so their hold slack is
smaller:

.. list-table::
   :header-rows: 1

   * - Path in the top at SS, 937.5 ps
     - Setup slack
     - Hold slack
     - Arrival at the block's pin
   * - flop to ``fb_valid[0]``
     - 370.8 ps
     - 257.6 ps
     - 533.2 to 535.6 ps
   * - flop to ``l2_req_ready``
     - 504.7 ps
     - 256.0 ps
     - 536.9 to 540.6 ps
   * - ``fb_ready`` to flop
     - 530.2 ps
     - 324.2 ps
     - 720.9 to 723.8 ps
   * - ``l2_req_valid`` to flop
     - 619.1 ps
     - 228.4 ps
     - 630.3 to 640.9 ps

* The slow model's clock insertion runs from 327.3 to 503.0 ps, as in the
  base, since the round touched no clock net.
* The grade's functional SDC, read alone on its netlist and SS SPEF, gives
  setup +10.2 ps and hold +4.3 ps at SS, the round's own figures. Sign-off
  reads +11.1 ps setup at SS on the same database.
* The flat read shows the functional outputs changing from 516.1 ps
  (``l2_req_line[4]``) to 819.6 ps (``l2_req_tag[3]``) after the edge at
  ``clk``, against 838.0 ps in the base.
* The shift SDC, read alone at FF, gives hold +5.5 ps.

The same check first passed on views that the rounds wrote in run e4, on
trial base p10s (``runs/e4_rounds_on_p10s.rst``).

Until commit 3e3385b the check lost each session's standard error (Tcl's
``exec`` took ``2>&1`` for a file name), so an error printed only there
would not have failed it. After the fix both levels' views of run p11 were
read back again and passed, and the fault cases failed as they should.

Estimates
=========

The two SRAM macros have typical-only timing views, which every corner uses
with a 10% derate on the macros' own delays. Figures that rest on them are
estimates:

* every timing figure of a path through a macro, at any corner, in sign-off
  and in the hand-off models (the table read stage and the record reads);
* the macros' power (124.8 mW of the block's 149.3 mW at TT in run p15), which
  is their Liberty power plus the 3 mW per macro that the specification sets;
* the static IR drop, which that power drives.

The port arcs of the models start and end at registers, so they contain no
macro delay.

Not done
========

* The read-back does not route the top. The LEF's obstructions cover the pins'
  layers up to the die edge, as OpenROAD's abstracts do, and pin access from
  the core's router was not tried.
* No top was timed with a clock tree of its own, and no check compared the
  models with flat timing path by path.
