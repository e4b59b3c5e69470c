===================================
Bigfork-IPF interface specification
===================================

This is what is seen at the ports of ``bigfork_ipf`` and in its registers,
written so that the block can be verified from it. The block's function is in
the Bigfork-IPF block specification. Edges are rising edges of ``clk``, and a
transfer at edge k is one whose valid (and ready) is sampled high at k.

Fetch port
==========

.. list-table::
   :header-rows: 1

   * - Rule
     - Outcome
   * - ``fb_valid[i]`` and ``fb_ready`` high at an edge
     - lane i's block is accepted; lane 0 is older than lane 1
   * - ``fb_ready`` low
     - nothing is accepted, and ``fb_addr_*`` are not read
   * - ``fb_ready`` high
     - the block can take both lanes at the next edge, whatever it took at
       this one; the sender need not hold a block that was not accepted
   * - the only lane valid is lane 1
     - it is accepted as one block
   * - two blocks of one edge in the same line
     - both are accepted and make one lookup, one set of candidates and one
       sequential step; they take one lookup-queue entry, but ``fb_ready``
       just after that edge counts them as two blocks

``fb_ready`` is a register. After reset it is high from the cycle after edge
X (see Reset), and it stays high while the lookup queue drains as fast as
it fills.

Sustained rate
--------------

With blocks offered on both lanes at every edge, and lines spread over the
banks as a program's fetch stream spreads them, the block accepts two blocks at
at least 99.5% of edges. With ``l2_req_ready`` high, tags available and
candidates available, it makes a request handshake at at least 99% of edges.

The bench measures both over its steady window: the 10,000 edges that start
500 edges after the table clear ends. It prints them as::

   FIGURE lookups_per_cycle <blocks accepted / edges in the window>
   FIGURE prefetches_per_cycle <request handshakes / edges in the window>

Hit latency
-----------

With the queue empty, every tag free, ``l2_req_ready`` high, no training
pending and the table entry for line S in place, a block at S accepted at edge
a sets ``l2_req_valid`` with the target line at edge a + 6, so the request is
first sampled at edge a + 7. The figure is that launching edge less a::

   FIGURE hit_latency_cycles 6

The limit is seven.

I-cache events
==============

Events have no ready. Lane i's event is taken at an edge where ``ic_valid[i]``
is high, from the first edge after a reset on (edge X + 1). ``ic_kind[i]`` is
0 for a demand miss and 1 for the first hit on a prefetched line.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - demand miss on T, with a step (S, T) from a block accepted at edge
       k - 2 or earlier still in the discontinuity buffer after the steps of
       edge k are written
     - training of S toward T is queued; the entry is in place by edge k + 12
       without contention
   * - demand miss whose step came from a block accepted at edge k - 1 or k
     - training may or may not be queued
   * - demand miss with no matching step
     - nothing is trained
   * - two events of one edge on one record macro (same line[1:0])
     - lane 0's enters the macro's event queue first; lane 1's enters if the
       queue will hold fewer than two entries after this cycle's read, and is
       dropped otherwise; both count toward the epoch
   * - events every cycle, both lanes on one record macro
     - after the first edge, one of each pair is looked up and the other is
       dropped, until the stream stops and the queue drains
   * - event during the table clear
     - ignored by the tracker (not counted); demand misses are still matched
       for training, and their requests wait until the clear ends

A recorded line is used at most once: the first event that finds the record
clears it, and a second event on the same line finds nothing until the line is
requested again.

L2 request port
===============

.. list-table::
   :header-rows: 1

   * - Rule
     - Outcome
   * - ``l2_req_valid`` and ``l2_req_ready`` high at an edge
     - the request is accepted and its tag becomes outstanding
   * - ``l2_req_valid`` high, ``l2_req_ready`` low
     - ``l2_req_valid``, ``l2_req_line`` and ``l2_req_tag`` hold until the
       request is accepted; only a reset withdraws it
   * - ``l2_req_ready`` while ``l2_req_valid`` is low
     - ignored
   * - request tag
     - a free tag, which is one that is neither outstanding nor taken by an
       output slot. The block takes the lowest free tag, but which free tag
       is used is not part of the interface
   * - all 32 tags outstanding or taken by the output slots
     - no request is loaded until a completion frees one
   * - a line already requested
     - not requested again until at least FILTER_ENTRIES (24) other requests
       have been made since; then it may be requested again, even while
       outstanding
   * - ``l2_req_line`` and ``l2_req_tag`` while ``l2_req_valid`` is low
     - undefined; they can change in any cycle
   * - table clear after reset
     - no request before the cycle after edge X + 257

Requests leave in the order in which their lines were allocated. A table
target is never dropped while the queue has room. Lines in the two-slot output
buffer are issued and are not counted among the lines that wait unissued, so
at most SEQ_LIMIT + 2 sequential requests are accepted between the admission
of a table target and its own handshake: up to SEQ_LIMIT in the queue and two
in the output buffer.

L2 response port
================

Responses have no ready. A packet is taken at each edge where ``l2_rsp_valid``
is high, from edge X + 1 on.

.. list-table::
   :header-rows: 1

   * - Packet in ``l2_rsp_data``
     - Outcome
   * - [63:62] = 0, tag t in [4:0], t outstanding
     - t is freed; it can be presented again from the cycle after edge k + 2
   * - [63:62] = 0, t not outstanding
     - ignored, at any time
   * - [63:62] = 1, register r in [59:56], value v in [31:0]
     - register r takes v (see the configuration registers below) from edge
       k + 2
   * - [63:62] = 2 or 3
     - ignored

Resource collisions
===================

.. list-table::
   :header-rows: 1

   * - Collision
     - Outcome
   * - completion of tag t and handshake of a request with tag t at one edge
     - t was not outstanding before the edge, so the completion is ignored
       and t stays outstanding; the L2 must not complete a request before its
       handshake
   * - completion of tag t at edge k and a new request
     - t is not reused before the cycle after edge k + 2
   * - candidate equal to a line allocated in the same cycle
     - the candidate in the lower slot is allocated and the other is dropped;
       table targets take the lower slots
   * - candidate equal to a line allocated in an earlier cycle
     - dropped while the line is among the last FILTER_ENTRIES allocations
   * - training write and a lookup on one set
     - never in one cycle on one bank: a lookup before the write finds the old
       entry, a lookup after it the new one, and recent-lookup results for the
       set are removed at the write; a block accepted at edge k + 12 or later,
       for a miss at edge k without contention, sees the new entry
   * - two training requests for one set
     - worked one after the other in queue order, each a full
       read-modify-write
   * - useful-bit request for an entry that was replaced after the request
       was issued
     - the bit is not set, since the entry no longer holds the recorded target
   * - configuration write during traffic
     - the register changes at edge k + 2; candidates in flight may use the
       old value for up to eight cycles
   * - handshake at edge h and an event on the same record (same
       line[8:0]) sampled at edge k and read at edge r, which is k + 2, or
       k + 3 when another event is ahead of it in its queue
     - the record is written and its valid bit set at edge h + 3. With r at
       or before h + 2, the event is looked up against the record as it was
       before the handshake, and a clear that it makes does not reach the new
       record. With r = h + 3, the read and the write meet on one row, so
       the event finds nothing: it is not counted, sends no useful-bit
       request and clears nothing. With r at h + 4 or later, the event is
       looked up against the new record
   * - two events on one recorded line
     - the first that is looked up uses the record; the second finds nothing

Configuration registers
=======================

.. list-table::
   :header-rows: 1

   * - Reg
     - Name
     - Field
     - Reset
     - Effect
   * - 0
     - ENABLE
     - [0] table, [1] sequential, [2] training, [3] adaptive
     - 0xF
     - table targets, sequential lines, training (allocation and useful
       bits) and the depth rule are each enabled by a bit
   * - 1
     - THRESHOLD
     - [1:0]
     - 1
     - a hit needs confidence at or above this and not 0
   * - 2
     - SEQ_LIMIT
     - [5:0]
     - 4
     - sequential lines are admitted while fewer than this many lines wait
       unissued, which excludes the two output slots; 0 admits none; above 32
       acts as 32
   * - 3
     - DEPTH
     - [3:0]
     - 4
     - sets the depth D; 0 acts as 1, above 8 as 8

Sequential depth and the epoch rule
-----------------------------------

With the depth D, a block at line L that starts a run is followed by requests
for L + 1 up to the smaller of L + D and L + 4, in order, and the lines up to
L + D follow only as later blocks continue the run. A block that continues a
run adds, at most four a cycle, the lines up to its own L + D that were not yet
proposed. A sequential line that finds no candidate slot, or is refused at
admission for lack of room or by SEQ_LIMIT, is proposed again while its run
lasts and the lookups have not reached it. See the sequential unit in the block
specification for the exact rule and its timing.

In the page revision (``bigfork_ipf_page``) every sequential request lies in
the 4 KiB page (line bits [41:6]) of the last block of its cycle, and no
request follows the top line. When the blocks of one cycle all continue a run
whose proposals stopped at the end of the previous page, and the last of them
lies in the new page, the requests start at that page's first line, up to four
lines in that cycle. The block specification (section Sequential unit, Page
limit) gives the exact rule. The base and the timing revisions request the
lines past a page end and, within D lines of the top line, from line 0 on.

Each 1,024 events counted by the tracker end an epoch. With U the number of
first hits and La the number of demand misses that found a valid record of a
sequential request in that epoch: La >= 32 raises D by one (at most 8); else
U + La < 16 lowers it by one (at least 1); else D holds. While adaptive depth
is disabled, events are still counted and epochs still end, but D changes only
by a DEPTH write.

Reset
=====

``rst_n`` is asynchronous. With A the first edge at which the block's
synchronizer takes it low and R the first edge at which it is high again, the
internal reset falls just after edge X, which is R + 1 or R + 2. The
synchronizer's first flop can take a ``rst_n`` that rises close to edge R only
at R + 1, and the block cannot tell which end occurred. Every row below counts
from the actual X, so both ends are exact.

.. list-table::
   :header-rows: 1

   * - Edge
     - What is seen
   * - up to A
     - normal operation
   * - A + 1
     - fetch and request transfers complete; events and packets are ignored
   * - just after A + 1
     - ``fb_ready`` and ``l2_req_valid`` fall; ``l2_req_line`` and
       ``l2_req_tag`` are then undefined
   * - A + 2 to X
     - no transfer on any port; events and packets are ignored
   * - just after X
     - ``fb_ready`` rises
   * - X + 1 (R + 2 or R + 3)
     - first edge at which every port takes a transfer
   * - X + 1 to X + 256
     - table clear: no table hits, no requests, the tracker ignores events
   * - after X + 257
     - requests may be presented

A reset empties the lookup queue, candidates, prefetch queue, filter,
discontinuity buffer, training queue, record valid bits and epoch counts,
frees every tag and returns the configuration registers to their reset
values. Requests that the L2 accepted before the reset are forgotten by the
block. The integration notes require the L2 to complete or drop them before
edge R + 258, which is X + 257 at the earlier end.

Control outputs (``fb_ready``, ``l2_req_valid``) are never unknown from edge
A + 2 on, whatever the state before the reset. ``scan_out`` shows the last
flop of a scan chain, which need not have a reset, so it is defined only in
shift mode.
