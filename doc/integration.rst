==============================
Bigfork-IPF integration notes
==============================

Bigfork-IPF is one flat hard block, ``bigfork_ipf``, placed beside a core's
front end. The fetch stream and the I-cache events arrive on the west edge, the
L2 request and response channels on the east edge, and the scan ports on the
south edge. This note gives what the neighbouring blocks must do. The
behaviour at the ports is in the Bigfork-IPF interface specification.

Clock
=====

* ``clk`` is the core clock, 3/10 of the 3.2 GHz channel clock (960 MHz, or
  1.0 GHz in the top bin). It is generated outside the block, and the block
  has no divider. In scan shift the same pin carries the 100 MHz scan clock.
* The clock pin is at the west edge's mid-height. The block's tree starts
  there and balances the port registers to within 30 ps of their mean
  arrival. Port budgets count from that mean arrival.
* The clock must run during reset (the reset is synchronized inside).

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
     - 40% of the period (417 ps at 960 MHz)
     - ``BUFx2_ASAP7_75t_R``, 5 fF
   * - ``l2_``
     - east
     - 50% (521 ps)
     - ``BUFx2_ASAP7_75t_R``, 10 fF
   * - ``scan_``
     - south
     - 50% of the scan period
     - ``BUFx2_ASAP7_75t_R``, 5 fF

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

Power and physical
==================

* The block's supply pins are on M7 straps. The static drop inside the block
  is held to 2% of the supply on each rail. It is the only level, so it uses
  the whole budget. A parent that adds its own grid drop must share the 2%
  out between the levels, since the drops add.
* The core must bring M8 supply straps across the block and land them on the
  block's M7 supply pins, one VDD and VSS pair every 21.6 um, VSS 2 um above
  VDD, the first VDD 2.24 um above the die's south edge. The block's drop
  figures hold for those landing points only. Fed at the block's edge alone,
  the drop exceeds 100 mV.
* The northeast corner of the block has a 30 x 30 um keep-out for the core's
  droop detector and process monitor. It runs out to the die corner and holds
  no cell, pin, rail, strap or wire of the block on any layer from M1 to M7,
  and the block's LEF leaves it free, so the monitors and their wiring may use
  any layer there.
* Signals use M2 to M7.
