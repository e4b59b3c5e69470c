===============================
Bigfork-IPF block specification
===============================

Bigfork-IPF is the instruction prefetcher beside one core's front end. It reads
the predicted fetch stream, two 64-byte fetch blocks a cycle, and looks each
block's line up in a 4,096-entry discontinuity table. A hit gives the line that
followed that line last time. A sequential unit adds the next one to eight
lines. Up to four candidates a cycle pass a filter of recently allocated lines
into a 32-entry prefetch queue, which issues one request a cycle to the L2
under one of 32 tags. I-cache events train the table and tell a usefulness
tracker which prefetches were used, and the tracker sets the sequential depth.

The block has one clock, one reset and two modes (functional and scan shift).
It is implemented flat as one level, ``bigfork_ipf``, in ASAP7 at 960 MHz. A
second revision closes at 1.0 GHz by timing ECO on the routed 960 MHz database,
so the RTL is pipelined for 1.0 GHz.

A line is a 42-bit address of a 64-byte line (byte address bits [47:6]).
Where this document says "edge" it means a rising edge of ``clk``. A transfer
"at edge k" is one whose valid (and ready, where there is one) is sampled high
at edge k.

The fetch-block interface follows a decoupled front end in which the branch
predictor runs ahead of fetch and hands fetch blocks to it through a queue, as
in "SonicBOOM: The Third Generation Berkeley Out-of-Order Machine" (Zhao,
Korpan, Gonzalez and Asanovic), in its slides on instruction fetch. The
prefetcher taps that stream of predicted blocks.

Port-level behaviour, including every case in which two requests meet on one
address or resource, is in the Bigfork-IPF interface specification. The rules
for neighbouring blocks are in the integration notes.

Units
=====

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
     - Storage
   * - Fetch input
     - ``ipf_lookup``
     - fetch port, 6-entry lookup queue, per-bank pick, 4-entry recent-lookup
       buffer
     - 6 x 45 b, 4 x 90 b
   * - Table bank (x4)
     - ``ipf_table_bank``
     - four way macros, tag compare, way select, bank result register
     - 4 x 256x64 macros
   * - Sequential unit
     - ``ipf_sequential``
     - lines L+1 to L+D of each run of blocks, proposed once per run and
       again when refused
     - 90 b
   * - Candidate stage
     - ``ipf_candidate``
     - up to four candidates a cycle, table targets first
     - 4 x 60 b
   * - Filter
     - ``ipf_filter``
     - lines of the last FILTER_ENTRIES allocations
     - 24 x 43 b
   * - Prefetch queue
     - ``ipf_prefetch_queue``
     - 32-entry in-order ring of unissued lines, taken and outstanding tag
       vectors
     - 32 x 60 b, 32 tags
   * - L2 interface
     - ``ipf_l2_interface``
     - two-slot output buffer, response register, packet decode
     - 180 b
   * - Configuration
     - ``ipf_config``
     - control registers written by configuration packets
     - 64 b
   * - Training
     - ``ipf_training``
     - discontinuity buffer, training queue, table read-modify-write, table
       clear after reset
     - 16 x 71 b, 4-entry queue
   * - Usefulness tracker
     - ``ipf_usefulness``
     - 512 issue records, event queues, epoch counters, sequential depth
     - 4 x 128x64 macros, 512 b
   * - Wrappers
     - ``ipf_table_sram``, ``ipf_record_sram``, ``ipf_clock_gate``,
       ``ipf_reset_sync``
     - macros, clock gate, reset synchronizer
     -

FILTER_ENTRIES is the sizing parameter of the block (24 to 40 accepted). It is
set from the first synthesis to come nearest 50,000 cells. That synthesis gave
74,670 cells at 32 entries, so FILTER_ENTRIES is 24, and the planned size
becomes about 61,600 cells (see Size). The rules below hold for
any value in the accepted range. With fewer than 32 entries the filter does not
cover every line that waits in the queue, so a line that was allocated more
than FILTER_ENTRIES allocations ago can be allocated again while its first
copy still waits.

Lookup pipeline
===============

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Work
   * - 0
     - L0
     - fetch block accepted into the lookup queue
   * - 1
     - L1
     - each bank picks its oldest waiting request; the set index is captured
       by the bank's four macros
   * - 2
     - L2
     - macro read, four tag compares, way select, bank result register
   * - 3
     - L3
     - bank results and sequential lines merged into four candidate registers
   * - 4
     - L4
     - filter check, duplicate check and admission; accepted lines held in
       four pending registers
   * - 5
     - L5
     - pending lines written into the queue ring and the filter ring
   * - 6
     - L6
     - head entry loaded into the L2 output buffer; ``l2_req_valid`` high

A table hit without contention sets ``l2_req_valid`` at the sixth edge after the
edge that accepted its block. The limit is seven, which leaves one stage in
reserve.

The plan had the queue and filter written at L4 and the request at L5. The
first placement showed L4 about 300 ps over a 1.0 ns stage, because each
queue entry's data select waited for the admission result and the candidate
data fanned out to every entry through it. The writes therefore moved to L5,
and L4 ends at the admission decision. The check stays exact, as described
under the filter below.

Fetch input
-----------

* A block on lane 0 or lane 1 is accepted at an edge where its ``fb_valid`` bit
  and ``fb_ready`` are high. Lane 0 is older than lane 1 when both are
  accepted at one edge.
* Two blocks accepted at one edge in the same line make one lookup. The pair is
  treated as one block for the table and for the sequential unit.
* Each block's line is written into a 6-entry lookup queue. Each cycle, every
  bank takes its oldest waiting request. Banks are set-interleaved: bank =
  line[1:0], row = line[9:2].
* A 4-entry recent-lookup buffer holds the table results of the last four
  bank reads, hits and misses alike. A queued line that matches it, once it
  has waited a cycle, takes its result without a bank read, at most two lines
  a cycle. A line that is the oldest for its bank reads the bank at once, so
  the buffer never adds latency. A THRESHOLD write empties the buffer. A training write to a set removes that set's lines from the buffer,
  and the buffer is emptied by reset.
* ``fb_ready`` is registered. It is high when the lookup queue will have room
  for two more blocks after this cycle's picks. A same-line pair takes one
  entry, but ``fb_ready`` just after the edge that accepts it counts the pair
  as two blocks.

Table
-----

The table has four banks of four ways. Each way is one 256x64 macro. An entry
is 64 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:45
     - partial tag, line[28:10]
   * - 44:3
     - target line
   * - 2:1
     - confidence (0 marks an empty entry)
   * - 0
     - useful

A lookup hits when a way's tag equals line[28:10] and its confidence is not 0
and is at or above the configured threshold. When several ways hit, the lowest
way wins. The hit gives the target line, its bank, row and way, and the useful
bit as read.

Sequential unit
---------------

The unit follows runs of blocks. It holds the run's first line S, its frontier
F (the highest line proposed or fetched in the run) and a valid bit, all
cleared by reset.

For each lookup of a cycle, in lane order, with line L:

* if the run is valid and S <= L <= F + 1, L continues the run, and F becomes
  the larger of F and L;
* otherwise L starts a new run: S = L and F = L.

After a cycle's lookups (the unit proposes nothing in a cycle without one),
with L the last lookup's line and D the current depth, the unit proposes the
lines from F + 1 to the smaller of L + D and F + 4, in order, and sets F to
the last line proposed. It proposes nothing when F + 1 > L + D. The
run compares are unsigned, so a run does not continue through line 0. The
proposed lines are counted modulo 2^42, so a block within D lines of the top
line is followed by lines from line 0 on. So a new run
proposes up to four lines at once and catches up to L + D over the following
cycles, a straight run at two blocks a cycle proposes two new lines a cycle,
and a loop back into the run proposes nothing. Line arithmetic is modulo 2^42.
While sequential prefetch is disabled, proposals are suppressed and the state
is still tracked, with F moved to the last line that would have been proposed.

A proposed line that does not reach the queue for lack of room is proposed
again. The candidates of the blocks accepted at edge a are admitted at edge
a + 4 (L4). At the admission of edge e, a sequential line is refused when
either

* it got no candidate slot (see the candidate stage), or
* it holds a candidate slot above the highest slot allocated at edge e (any
  slot, when none was allocated), and N + A >= 32 or N + A >= SEQ_LIMIT, with
  N and A as in the admission rule below and A the number of lines allocated
  at edge e.

The second case also covers a line in such a slot that the filter or the
duplicate check dropped, because the check results are not kept after L4. The
filter drops that line again when it comes back.

With R the lowest line refused at the admission of edge e, the unit first
handles the blocks accepted at the same edge e, if there are any, as described
above, proposals included. Then F becomes R - 1 if the run was valid and
S <= R <= F before those blocks were handled, and none of them started a new
run. Otherwise R is forgotten. The next lookup that continues the run proposes
from R again. Where the refused lines pass the top line, which of them comes
back first is free. A refused line is thus given up only when its run ends or
the lookups reach it. The refusal is registered at the end of L4 and its lowest
line is picked in the following cycle, so L4 carries none of this logic.

Page limit (page revision)
~~~~~~~~~~~~~~~~~~~~~~~~~~

The page revision (level ``bigfork_ipf_page``) keeps every proposal inside the
4 KiB page of the cycle's last lookup. Lines are physical at the L2, and the
line after the last line of a page belongs to another physical page, which the
fetch stream has no reason to use. The base and the two timing revisions keep
the rule above unchanged.

With L the last lookup's line of a cycle and P the last line of L's page (L
with bits [5:0] set), the unit proposes the lines from B to the smallest of
L + D, B + 3 and P, in ascending order, and sets F to the last line proposed.
It proposes nothing, and F keeps its value after the lookups, when B is above
that bound. These sums are plain integers, not taken modulo 2^42, so nothing
follows the top line, and the line below the top still proposes the top line.

B is normally F + 1, with F as the lookups left it. A run that enters a page
would then never request the page's first lines, because the lookups reach
them before any proposal does. So B is F0 + 1 instead, with F0 the frontier
before the cycle's lookups, when both

* F0 + 1 is the first line of L's page (bits [5:0] zero, bits [41:6] equal to
  L's), and
* every lookup of the cycle continued the run.

In that case L is F0 + 1 or F0 + 2, and the proposals include lines at or
below L. For D = 8 and two blocks a cycle across line 0x1040, the lookups
0x1040 and 0x1041 find F0 = 0x103F and propose 0x1040 to 0x1043.

The rule for a refused line R changes in one point. Where the base sets F to
R - 1, the page revision sets F to the larger of R - 1 and L, with L the last
line of the blocks accepted at the same edge (R - 1 when there are none), under
the same conditions. A refused line at or below the lookups is given up, since
the lookups have reached it, and the run goes on. Without this, a line refused
at a page end while the lookups stand on the page's last lines moves F + 1
behind them, the next lookups start a new run, and the entered-page rule never
applies. At the reset settings (D = 4, SEQ_LIMIT = 4) that happened at every
page crossing of a straight run at two blocks a cycle, which lost the next
page's first two lines and one request slot in every 32 edges.

The sequential distance that travels with each proposal to its issue record is
the line less L less one, in three bits, so the lines L - 1 and L of that case
carry 6 and 7. Everything else in the unit is unchanged: run continuation (F + 1
is still taken modulo 2^42 there, so a run whose F is the top line ends at its
next lookup), SEQ_LIMIT, the depth, and the tracking of F while sequential
prefetch is disabled. Table targets are not limited, since they were learned
from the fetch stream itself.

The page limit has a cost at one block a cycle. A page's first lines can only
be proposed once the lookups reach them, so they are admitted four edges later
and the queue has drained in between. At D = 4 and SEQ_LIMIT = 4 a straight run
at one block a cycle then loses three request slots and three lines per page
(0.951 requests a cycle, against 1.0 in the base). A larger SEQ_LIMIT reduces
the loss (D = 4 with SEQ_LIMIT = 8 loses nothing). No rate is specified at one
block a cycle.

Candidate stage
---------------

The bank results and the sequential proposals of the same lookups reach the
candidate stage in the same cycle, unless a lookup waited for its bank. Its
table target then joins the candidates of a later cycle, after its block's
sequential lines. The stage fills four candidate slots: table targets first, in
bank order, then sequential lines in the order proposed. Candidates that
do not fit are dropped. A table target dropped here is lost, while a
sequential line dropped here counts as refused at the admission of these
candidates and is proposed again, as the sequential unit describes. Table
targets are left out while table prefetch is disabled or the table clear is
running.

Filter and prefetch queue
-------------------------

At L4, in one cycle:

#. Each valid candidate is compared with every valid filter entry and with
   every valid candidate in a lower slot. A candidate that matches either is
   dropped.
#. The remaining candidates are admitted in slot order. With N the number of
   unissued lines at the start of the cycle and A the number already admitted
   this cycle, a table target is admitted when N + A < 32, and a sequential
   line when N + A < SEQ_LIMIT as well. Candidates that are not admitted are
   dropped, and refused sequential lines are proposed again, as the
   sequential unit describes. Lines in the L2 output buffer are issued and are
   not counted in N.
#. Admitted lines are held for one cycle in four pending registers, and are
   then appended to the queue tail and written into the filter, which holds
   the lines of the last FILTER_ENTRIES allocations in a ring.

The check and the admission are one stage, since a split would let a line
allocated in one cycle pass the check in the next. The late write keeps the
check exact: each candidate is also compared with the pending lines, the
filter entries that the pending write will overwrite are left out, and N
counts the pending lines. As a consequence, a line is
never allocated twice within FILTER_ENTRIES allocations, and requests leave in
allocation order, so between two requests for the same line at least
FILTER_ENTRIES other requests are made. A line that has been outstanding at the
L2 for longer than that can be requested again.

A sequential line is admitted only while fewer than SEQ_LIMIT lines wait
unissued, and table targets take the lower slots. A table target admitted
during a saturating sequential stream therefore has at most SEQ_LIMIT
sequential lines ahead of it in the queue, and at most two more requests ahead
of it in the output buffer, so at most SEQ_LIMIT + 2 sequential requests are
accepted by the L2 between its admission and its own handshake. It is never
dropped while the queue has room.

Issue and tags
--------------

The queue is an in-order ring of unissued lines. An entry leaves, and is
issued, when it is loaded into one of the two slots of the L2 output buffer.
The older of the two occupied slots drives the request ports. Lines in the
output buffer are issued and are not counted in N.

A tag is outstanding from the handshake of its request to the completion that
returns it, and is taken by an output slot from the load of its request to
that handshake. A tag is free when it is neither outstanding nor taken by an
output slot. The queue head is loaded at an edge when, before that edge, the
buffer held fewer than two requests, a tag was free and the head line had been
written into the ring at an earlier edge. The request takes the lowest-numbered
free tag. A completion sampled at edge k frees its tag at edge k + 1, so the tag
can be loaded again at edge k + 2.

``l2_req_ready`` only pops the buffer in the same cycle. The head pointer, the
buffer count and both tag vectors are decided from registered state, and the
handshake marks its tag outstanding one edge later, while the tag stays taken
in the meantime. With one request in the buffer, a load and a pop at every edge
keep requests going back to back at one a cycle while tags remain, and issue
waits only when all 32 tags are outstanding or taken. No request is loaded
while the table clear runs.

L2 responses
------------

``l2_rsp_data`` carries one packet when ``l2_rsp_valid`` is high. Bits [63:62]
give its kind:

.. list-table::
   :header-rows: 1

   * - [63:62]
     - Packet
     - Fields
   * - 0
     - completion
     - tag in [4:0]; other bits are ignored
   * - 1
     - configuration write
     - register in [59:56], value in [31:0]; other bits are ignored
   * - 2, 3
     - none
     - ignored

A completion frees its tag if the tag is outstanding, and is ignored
otherwise, at any time.

Configuration registers
-----------------------

.. list-table::
   :header-rows: 1

   * - Register
     - Name
     - Bits
     - Reset
     - Meaning
   * - 0
     - ENABLE
     - [0] table, [1] sequential, [2] training, [3] adaptive depth
     - 0xF
     - table prefetch, sequential prefetch, table training, and the depth
       rule
   * - 1
     - THRESHOLD
     - [1:0]
     - 1
     - lowest confidence that hits (confidence 0 never hits)
   * - 2
     - SEQ_LIMIT
     - [5:0]
     - 4
     - sequential lines are admitted only while fewer than this many lines
       wait unissued (lines in the output buffer are issued); 0 admits none,
       values above 32 act as 32
   * - 3
     - DEPTH
     - [3:0]
     - 4
     - writes set the current sequential depth D; 0 is taken as 1 and values
       above 8 as 8

Writes to other registers are ignored, as are the bits not listed. A write
sampled at edge k is in effect from edge k + 2. Work that is already past the
stage that reads a register may use the old value for up to eight more cycles.

Training
--------

The training unit records each non-sequential step of the fetch stream. A
block's predecessor is the block accepted just before it: for lane 1, lane 0 of
the same edge; for lane 0, the last block of the previous accepting edge. There
is no predecessor after reset. A block at line T whose predecessor is at line S
makes a step (S, T) when T is neither S nor S + 1 (modulo 2^42). The 16-entry
discontinuity buffer keeps the last 16 steps, two a cycle at most, and
overwrites the oldest.

A demand miss (``ic_kind`` 0) on line T that finds a step with target T in the
buffer asks to train the entry for S, using the newest such step. A demand miss
sampled at edge k is matched against the steps of blocks accepted at edge k - 2
or earlier. Steps of blocks accepted at edges k - 1 and k may or may not match, and so may
a step that the blocks accepted at edge k push out of the buffer.
A miss that finds no step trains nothing.

Training requests, and the useful-bit requests of the tracker, wait in a
4-entry training queue. When more requests arrive than there is room, lane 0's
is taken first, then lane 1's, then the tracker's, lowest record macro first,
and the rest are dropped.
While training is disabled, no request is queued, but steps are still
recorded and requests already queued are still worked.

The request being worked stays in the queue, as its head, until its write is
done or found unnecessary, so it holds one of the four entries. One request is
worked at a time, as a read-modify-write of one row of the four
ways of one bank. It reads the bank in a cycle in which no lookup uses that
bank. A request that has waited 16 cycles takes the bank for its read, and
lookups of that bank wait one cycle. The write takes the bank in the same way.

Training (S, T), at row S[9:2] of bank S[1:0], with ways whose confidence is
not 0 and whose tag equals S[28:10] called matching:

* a matching way whose target is T (the lowest if several) gains one
  confidence, up to 3;
* otherwise the lowest matching way loses one confidence if it has 2 or more,
  and is replaced by target T with confidence 1 and useful 0 if it has 1;
* otherwise the lowest way with confidence 0 is filled with tag S[28:10],
  target T, confidence 1 and useful 0; failing that, the lowest way whose
  useful bit is 0; failing that, nothing is filled and the useful bits of all
  four ways are cleared.

A useful-bit request (bank, row, way, T) sets the useful bit of that way only
if its confidence is not 0 and it still holds target T.

Without contention (an idle training queue, no lookup waiting for the bank) a
demand miss sampled at edge k has its entry written by edge k + 12, and a block
accepted at edge k + 12 or later sees it.

Usefulness tracker
------------------

Each request that is accepted by the L2 writes an issue record, chosen by
line[8:0]: record macro line[1:0], row line[8:2]. The record holds line[41:9],
the source (table or sequential), the sequential distance, the table location
(bank, row, way) and the useful bit read at lookup. A request accepted at edge
h writes its record, and sets the record's valid bit (a flop), at edge h + 3.
The valid bit is cleared when an event uses the record. A later handshake to
the same record replaces it.

Each event (both kinds) is routed to its record macro's 2-entry event queue.
An event enters when the queue will hold fewer than two entries after this
cycle's read, lane 0 first. Otherwise it is dropped. Each macro reads the head
of its queue at every edge, so an event sampled at edge k is read at edge
k + 2, or at edge k + 3 when another event is ahead of it in the queue after
edge k + 1. A read at edge r finds the record when its valid bit is set after
the clear of the event read at edge r - 1, its stored line[41:9] equals the
event's, and no record write to the same index lands at edge r. Then:

* a first hit on a sequential record counts as useful, and a demand miss on a
  sequential record counts as late;
* a first hit on a table record whose useful bit read at lookup was 0 sends a
  useful-bit request to the training queue;
* the record's valid bit is cleared at edge r + 1.

A read and a write of the same macro row at one edge have no defined read
result. An event that is read at the edge at which a record with its index is
written therefore finds nothing: it is not counted as useful or late, sends no
useful-bit request and clears nothing. A record write at edge r + 1 wins over
the clear of the event read at edge r, so the new record stays valid. An event
read before the write is looked up against the old record, and one read after
it against the new record.

Every event sampled by the tracker counts toward the epoch, whether it is
queued or dropped. Each 1,024th event ends an epoch, and with D the current
depth, U the useful count and La the late count of the epoch:

* if La >= 32, D becomes the smaller of D + 1 and 8;
* else if U + La < 16, D becomes the larger of D - 1 and 1;
* otherwise D is unchanged.

The counts then restart from zero. With the epoch's last event sampled at edge
k, an event read at edge k - 1 or later counts in the next epoch. While adaptive
depth is disabled, events are still counted and epochs still end, and only the
change of D is skipped. A DEPTH write sets D at any time. One sampled at or
after the edge of an epoch's last event sets D after that epoch's change. D is
4 after reset.

Clocks, reset and modes
=======================

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock on ``clk``
     - Period
     - ``scan_en``
   * - func
     - ``core_clk``
     - 1.0417 ns (960 MHz); 1.0 ns in the 1.0 GHz revision
     - 0
   * - shift
     - ``scan_clk``
     - 10 ns (100 MHz)
     - 1

The core clock is 3/10 of the 3.2 GHz DDR5-6400 channel clock and arrives as
``clk`` from outside, so the block has no divider. Uncertainty is 30 ps for
setup and 8 ps for hold in both modes. On-chip variation is 5%, and 10% on the
macros, whose timing views are typical only. The 10% applies to the macros'
own delays, not to their setup and hold checks. Setup is timed at SS (0.63 V,
100 C) and hold at SS and FF.

Reset
-----

``rst_n`` is asynchronous and active low, and the clock runs during reset.
``ipf_reset_sync`` samples it with two flops. Every register has a synchronous
reset from the second flop, because the ASAP7 scan flops have no asynchronous
reset.

* Entry: with A the first edge at which the first flop takes ``rst_n`` low,
  the internal reset is asserted just after edge A + 1. ``fb_ready`` and
  ``l2_req_valid`` fall just after edge A + 1, and every register takes its
  reset value at edges A + 2 and later. A transfer at edge A + 1 or earlier
  completes. What was accepted is
  then discarded by the reset, and a request accepted by the L2 stays
  outstanding there.
* Exit: with R the first edge at which ``rst_n`` is high, the internal reset
  falls just after edge X, which is R + 1 or R + 2. A ``rst_n`` that rises
  close to edge R can leave the first flop undecided at R, and it then takes
  the high value only at R + 1. Registers take their reset values up to and
  including edge X. ``fb_ready`` is high in the cycle after edge X, and every
  port accepts a transfer at edge X + 1, the first edge after the reset.
  Events and packets sampled at edges A + 1 to X have no effect.

Every rule that follows from the end of a reset is counted from X, so it holds
exactly at either end of the range. Senders without a ready must therefore
wait for the later end, as the integration notes state.

After each reset the training unit clears every row of the 16 table macros
(256 cycles, all banks at once), writing confidence 0 and useful 0, and the
tracker clears its 128 record rows. The clear writes at edges X + 1 to
X + 256. During it:

* lookups find no table hit, and the fetch port and the sequential unit work
  as usual; admitted lines wait in the queue;
* no request is loaded, so ``l2_req_valid`` is first high in the cycle after
  edge X + 257 at the earliest;
* the tracker ignores events, while demand misses are matched for training and
  their requests wait in the training queue until the clear ends;
* configuration writes and completions are taken as usual. No tag is
  outstanding after a reset, so every completion is ignored.

The L2 must complete or drop the block's outstanding requests within the clear,
by edge R + 257 at the latest, so that no completion of a tag issued before the
reset arrives after it. The integration notes state this rule.

Clock gates
-----------

``ipf_clock_gate`` wraps the ASAP7 ICG, with its test enable on ``scan_en``.
Each filter entry and each queue entry has its own gate, so their flops need no
hold multiplexer. Further gates cover the training and tracker pipelines. Each enable comes from state
registered before L4, never from the L4 accept logic, because the ICG enable
has about 65 ps of setup and its clock arrives early. Each enable is ORed with
the internal reset, so gated registers reset.

Scan
----

Scan has eight chains between ``scan_in[7:0]`` and ``scan_out[7:0]``, shifted
with ``scan_en`` high. Flops are swapped to scan flops after the floorplan and
the chains are stitched by location after global placement, one strip of the
core per chain, north through its west half and back south through its east
half. The ASAP7 scan flop has only an inverted output, so a chain inverts at
each stage. No chain ends on the first stage of the reset synchronizer.

Once the clock tree is built, each chain keeps its flops and is stitched again
leaf by leaf: the flops on one clock leaf follow each other, and the leaves
follow the chain's first course. A shift path between two flops of one leaf
sees almost no skew and needs no hold buffer. The first and last flop of a
chain are port registers (through ``scan_in`` and ``scan_out``), so each chain
starts and ends on the leaf nearest the registers' mean latency among the
leaves of its first and last quarter. Stitched by location alone, the chains
of run p7 changed leaf at nearly every link, and 11,598 of its 12,795 hold
buffers sat on shift paths.

Ports
=====

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Budget (func)
     - Meaning
   * - ``clk``
     - in
     - 1
     - west, mid-height
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - west
     - asynchronous
     - reset, active low
   * - ``fb_valid``
     - in
     - 2
     - west
     - 40%
     - block valid, lanes 0 and 1
   * - ``fb_addr_0``, ``fb_addr_1``
     - in
     - 48 each
     - west
     - 40%
     - block byte address; bits [5:0] are not used
   * - ``fb_ready``
     - out
     - 1
     - west
     - 40%
     - both lanes can be accepted
   * - ``ic_valid``
     - in
     - 2
     - west
     - 40%
     - event valid, lanes 0 and 1
   * - ``ic_kind``
     - in
     - 2
     - west
     - 40%
     - per lane: 0 demand miss, 1 first hit on a prefetched line
   * - ``ic_line_0``, ``ic_line_1``
     - in
     - 42 each
     - west
     - 40%
     - event line
   * - ``l2_req_valid``
     - out
     - 1
     - east
     - 50%
     - prefetch request valid
   * - ``l2_req_ready``
     - in
     - 1
     - east
     - 50%
     - L2 accepts the request
   * - ``l2_req_line``
     - out
     - 42
     - east
     - 50%
     - line to prefetch
   * - ``l2_req_tag``
     - out
     - 5
     - east
     - 50%
     - request tag
   * - ``l2_rsp_valid``
     - in
     - 1
     - east
     - 50%
     - response valid, no ready
   * - ``l2_rsp_data``
     - in
     - 64
     - east
     - 50%
     - completion or configuration packet
   * - ``scan_en``
     - in
     - 1
     - south
     - shift: 50%
     - shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - south
     - shift: 50%
     - scan chains

Every input is registered at the edge, except ``l2_req_ready``, which pops the
output buffer in the same cycle. ``fb_ready`` and ``l2_req_valid`` are
registers ANDed with the inverted internal reset. Inputs are driven by
``BUFx2_ASAP7_75t_R`` (``BUFx4_ASAP7_75t_R`` on ``clk``). Loads are 5 fF on the
west and test ports and 10 fF on the L2 side, which runs through the core's L2
interface.

Timing budget
=============

Port delays are shares of the period, counted from the mean clock arrival at
the port registers:

.. list-table::
   :header-rows: 1

   * - Ports
     - Share
     - At 960 MHz
     - Left inside the block
   * - ``fb_``, ``ic_``
     - 40%
     - 417 ps
     - 625 ps (600 ps at 1.0 GHz)
   * - ``l2_``, others
     - 50%
     - 521 ps
     - 521 ps (500 ps at 1.0 GHz)

A register-to-register stage at 1.0 GHz has 1,000 ps. Less 30 ps of
uncertainty, about 35 ps of setup, 25 ps of skew and about 118 ps of launch
clock-to-output (SDFHx1 at SS), 792 ps remain, or about 750 ps of logic and
wire once the 5% derate is taken off. At 960 MHz the same sum gives about
790 ps. Each RTL stage is sized to 750 ps.

* L2: the macro clock-to-output is 218 ps in its typical view, about 240 ps
  with its 10% derate, then the tag compare and way select, about 550 ps in
  all.
* L4 is the critical stage: candidate register, fan-out to every filter entry
  and pending line, 42-bit compare, OR over the entries, duplicate check and
  admission into the pending registers. The queue and filter writes, with
  their rank select and entry enables, take L5 from registered state.
* ``l2_req_ready`` at 50% leaves about 460 ps inside the block. The first
  placement showed it 85 ps late when it selected every bit of a single request
  register and moved the queue head, so it now drives only the output buffer's
  read pointer, count and handshake flag.
* Placed timing at SS with scan flops, clock gates, OCV and uncertainty must be
  within 5% of the period (52 ps at 960 MHz) before routing starts, and is
  reported at 1.0 ns as well.
* The ECO's room comes from Vt swaps and sizing, which do not count toward its
  4% limit on added or moved instances. The base therefore uses RVT and LVT
  cells and at most 10% SLVT, which leaves 15 points of the 25% SLVT cap to the
  ECO.

Size
====

The block was planned at about 50,000 cells, from a first estimate of about
42,000 generic cells with an allowance for ASAP7 mapping and buffers. At
FILTER_ENTRIES 24, the lowest accepted value, the frozen RTL synthesizes to
61,576 cells in run p7, of which 20 are macros and 55,758 are neither buffers
nor ties. The planned size is therefore about 61,600 cells after synthesis,
with every unit at its full function. The filter cannot make up the difference,
and no unit is cut to reach the old figure.

The estimate missed in the front end. The filter and queue were expected to be
about half of the block and are under a third. The cell counts below come from
a synthesis of the frozen RTL with the unit boundaries kept
(``SYNTH_HIERARCHICAL=1``, all other settings as in run p7). It gives 73,136
standard cells instead of 61,556, because no logic is shared or simplified
across units. The flops are those of run p7's netlist.

.. list-table::
   :header-rows: 1

   * - Unit
     - Estimate
     - Synthesized, units kept apart
     - Flops (run p7)
   * - Training
     - 6,000
     - 18,812
     - 2,197
   * - Filter
     - 12,000 (32 entries)
     - 15,437 (24 entries)
     - 1,540
   * - Fetch input
     - 3,000
     - 11,433
     - 990
   * - Usefulness tracker
     - 5,000
     - 7,404
     - 1,233
   * - Prefetch queue
     - 8,500
     - 6,954
     - 2,011
   * - Sequential unit
     - 2,000
     - 6,176
     - 490
   * - Table banks (4)
     - 2,400
     - 3,599
     - 516
   * - Candidate stage
     - 1,500
     - 2,732
     - none (registered in the filter)
   * - L2 interface
     - 600
     - 486
     - 146
   * - Configuration
     - 500
     - 91
     - 12
   * - Reset synchronizer and top level
     -
     - 12
     - 2
   * - Total
     - 41,500
     - 73,136
     - 9,137

The estimate priced each unit mainly by its storage, and three things were
missed:

* The compares and selects around the storage. Training matches two events a
  cycle against the 42-bit targets of all 16 steps and takes the newest match,
  the fetch input compares its queued lines with the recent-lookup buffer and
  picks one of six lines for each bank, and the sequential unit does 42-bit run
  compares and line sums for two lookups in series.
* ASAP7 has no enable flop. In run p7, 2,371 flops hold their value through a
  multiplexer, 2,142 of them in training and the fetch input, and 924 take
  their synchronous reset through a gate. The filter and queue entries use
  clock gates instead.
* Synthesis maps for delay at 1.0 GHz with buffering and sizing. The netlist of
  run p7 has 5,816 buffers.

The flow then adds cells around the synthesized logic. Run p7 goes from 61,556
standard cells after synthesis to 78,825 routed, and its cell area from
7,953 um2 to 10,337 um2:

.. list-table::
   :header-rows: 1

   * - Step in run p7
     - Cells
   * - Synthesis (macros not counted)
     - 61,556
   * - Synthesis buffers and ties removed in global placement
     - -5,809
   * - Buffers of the repair in timing-driven global placement
     - +6,927
   * - Port buffers (189 input, 46 output) and scan-in buffers (8)
     - +243
   * - Tie cells
     - +312
   * - Clock tree: 1,052 buffers of the tree (24 at the macro clock pins), 1,104
       delay buffers that balance its branches
     - +2,156
   * - Slew, capacitance and wire length repair at the clock tree and after
       global routing
     - +389
   * - Setup repair (254 buffers, 2 clones)
     - +256
   * - Hold buffers (6,351 at the clock tree, 6,444 after global routing)
     - +12,795
   * - Routed
     - 78,825

Hold buffers are the largest addition. Of the 12,795, 11,598 sit on scan-in
paths, where the output of one flop reaches the next flop of its chain with no
logic between them. Scan insertion swaps 9,135 flops for scan flops and leaves
the two flops of the reset synchronizer, so it changes the area and not the
count. Resizing and threshold swaps change no count either (617 instances in
global placement, 502 at the clock tree and 807 after global routing). The
1,170 tap cells, 4,416 endcaps and the fillers are not counted above.

Floorplan
=========

The macros are sixteen table macros of 16.72 x 42 um and four record macros of
8.36 x 33.6 um, 12,359 um2 in all. With about 5,600 um2 of standard cells after
scan, 52% starting utilization gives a core of about 34,500 um2, or 131 um
(east to west) by 262 um (north to south) at 2:1. The flow recomputes the
outline from the synthesized netlist, and the figure becomes the die area goal
at RTL freeze.

The RTL is frozen at commit cd1a778. Its synthesized netlist (run
p14) has 7,918 um2 of standard cells and 9,294 flops, which with the scan
allowance and the macros gives the frozen outline at 52.2% starting
utilization:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die width (east to west)
     - 146.286 um
   * - die height (north to south)
     - 287.280 um
   * - die area
     - 42,025 um2
   * - core
     - 141.966 x 282.960 um, 40,171 um2

After the freeze an RTL change needs a reason from a report, a review or a
failing test, stated in its commit.

::

   north +---------------------------------------+
         | bank 0       | bank 1       |keep-out |
         | MY | ch | R0 | MY | ch | R0 | 30 x 30 |
         | MY | ch | R0 | MY | ch | R0 |---------|
   west  |   lookup   training   candidates      | east
   fb_*  |   queue    sequential  filter  queue  | l2_*
   ic_*  |                               L2 i/f  |
   clk   |---------------------------------------|
         | bank 2       | bank 3       | records |
         | MY | ch | R0 | MY | ch | R0 | 2 x 2   |
   south +---------------------------------------+
                      scan_*

* Each bank is a 2 x 2 cluster of 56.0 x 84.5 um. The macro pins are on one
  long edge, so the west column is mirrored (MY) and both columns face a
  22.6 um channel that holds the set-index drivers, the way select and the bank
  result register. The farthest read pin is about 42 um from the select.
* The two macros of a column stand two rows (0.54 um) apart. A table macro's
  lowest read pin lies 0.048 um above its edge, and the obstruction of a macro
  abutting it from below breaks M4 spacing there (eight faults in run p6).
* Banks 0 and 1 are flush with the north edge, banks 2 and 3 with the south
  edge, so no short rows form beside them. The 30 x 30 um keep-out at the
  northeast corner holds the core's droop detector and process monitor. It is
  a hard placement blockage with routing obstructions on every layer from M1
  to M7, out to the die corner, so it holds no cell, pin, rail, strap or
  signal wire of the block. The hand-off LEF leaves it free on every layer for
  the monitors and their wiring. It sets bank 1's east limit.
* The central band, about 90 um tall, holds the logic in data-flow order from
  the west pins to the east pins. The filter and queue form one compact region
  near the east edge, so the L4 loop is short. The record cluster sits in the
  southeast corner, near the issue side that writes it.
* Fetch and event pins are on the west edge and L2 pins on the east edge, on
  M4 and M6, along the band's height. ``clk`` is at the west edge's
  mid-height. Scan pins are on the south edge, on M5 and M7.
* Signals route on M2 to M7. The macros block M1 to M4, so M5 to M7 pass over
  them.

Power and clock tree
====================

The grid has M1 and M2 rails on every row and M5, M6 and M7 straps in VDD and
VSS pairs every 5.4 um over the whole core, except the keep-out. The M7 straps
are the block's supply pins. Each macro's M4 supply pins are joined by the M5
straps. Over the four record macros, which draw the most current per area,
extra M5 and M6 pairs run every 1.08 um. Static IR drop is limited to 2% per
rail, 14 mV at 0.7 V at the typical corner. The load is each macro's Liberty
power plus 3 mW, and the logic's power on the sustained workload. The grid is
frozen for the 1.0 GHz revision, so it is sized for that revision's power and
ECO margin, which means about 13.5 mV or less at 960 MHz.

The core feeds the block through its own M8 straps, which cross the block and
land on the M7 pins in a VDD and VSS pair every 21.6 um, VSS 2 um above VDD,
starting 2.24 um above the die's south edge. Those landing points are the
sources of the drop analysis (flow/pdn.tcl writes them for sign-off). For the
netlist of run p5, placed on this grid without a clock tree, OpenROAD's
analyze_power_grid estimated 8.9 mV on VDD and 9.9 mV on VSS at 1.0 GHz,
worst at the record macros. With the pairs moved by
a quarter or half pitch the drop reached 13.8 mV, and fed only at the block's
edge it exceeded 100 mV, so the positions are part of the integration
requirement. The block is one level, so it takes the
whole 2%. In a hierarchy the drops of the levels add and the limit would be
shared out between them.

The clock root is at the band's centre, with a tree to the band and to each
bank channel. The 24 macro clock pins (16 table ``clk`` pins, and ``rclk`` and
``wclk`` on each record macro) join the register tree. Skew at the port
registers must be within 30 ps of the mean.

Levels, names and revisions
===========================

The block has one level, ``bigfork_ipf``, with modes ``func`` and ``shift``,
clocks ``core_clk`` and ``scan_clk``, and port prefixes ``fb_``, ``ic_``,
``l2_`` and ``scan_``. Flat timing across a hierarchy does not apply, since
there is no hierarchy of hardened blocks.

The 1.0 GHz revision has its own sign-off configuration with a 1.0 ns
``core_clk``. Its ECO rounds are scripts on the 960 MHz routed database. They
add or move at most 4% of instances, keep SLVT within 25% of cells, and leave
RTL, macros, pins, power grid and flop placement as frozen.

The page revision, ``bigfork_ipf_page``, is the base with the sequential unit's
page limit (section Sequential unit). It keeps the base's 960 MHz clock,
constraints, macros, pins, power grid, clock tree and register placement. The
RTL change is a patch that make applies to a copy of the sources, so the
frozen RTL still builds the base and the timing revisions. The patch is carried
into the base's routed database by a scripted logic ECO, and the level has its
own sign-off configuration, whose reference netlist is the patched RTL
synthesized with the base's settings.
