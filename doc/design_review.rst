=========================
Bigfork-IPF design review
=========================

The plan was reviewed before design work against the statement of work, by
working concrete cases through it: area and pins against the floorplan, timing
budgets across the ports and corners, the clock and power plans, and the
block's own hazards. Each finding below is a case that failed, with its fix.
The fixes are part of the block specification. The last column names the
bench run (``+test=NAME`` of the top-level testbench) or the run record that
covers the finding.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The ring freed a slot only at completion. With 31 completions at 20
       cycles and one at 200, allocation stopped when the tail reached the slow
       slot, and the rate fell to 0.2 to 0.35 prefetches a cycle.
     - serious
     - The queue holds only unissued lines and frees an entry at issue. Tags
       are tracked apart from the ring, in outstanding and taken vectors, and
       issue waits only when all 32 are in use.
     - ``workload`` (one completion in 16 after 120 to 200 cycles, the rest
       after about 16; prefetches per cycle at least 0.99), ``tags``
   * - R2
     - Training mapped the previous miss to the new one, but lines that hit
       in the I-cache give no event. A cached loop calling a cold function
       trained an old miss line toward the function.
     - serious
     - A 16-entry buffer records the fetch stream's non-sequential steps
       (S, T). A demand miss on T trains S toward T only when (S, T) is in it.
     - ``training`` (cached loop calling a cold function; miss gap in
       sequential code)
   * - R3
     - At two sequential blocks a cycle the ring stayed full. A table hit
       waited about 17 cycles behind sequential lines, and a second hit in the
       same cycle was dropped.
     - serious
     - Sequential lines are admitted only while fewer than SEQ_LIMIT lines
       (4 after reset) wait unissued. Table targets are admitted whenever
       there is room.
     - ``priority``
   * - R4
     - Lines X, Y, X with X[1:0] = Y[1:0] read one bank five times in three
       cycles and held the stream to 1.2 blocks a cycle. A one-line loop
       starved training writes to that bank.
     - serious
     - A 4-entry recent-lookup buffer answers repeated lines without a bank
       read, and training writes invalidate it. A training operation that has
       waited 16 cycles takes one bank cycle.
     - ``bank_loop``
   * - R5
     - With 20 tags outstanding at a reset, the block restarted at tag 0, and
       an old completion then freed the new request's tag. Two requests
       shared a tag.
     - serious
     - No request issues for the 256-cycle table clear after each reset. The
       integration notes require the L2 to complete or drop the block's
       requests within it. A completion for a tag that is not outstanding is
       ignored.
     - ``reset`` (all tags outstanding at the reset, completions returned
       after it), ``tags``
   * - R6
     - With a two-flop synchronizer, ``fb_ready`` and ``l2_req_valid`` were
       still high when the internal reset asserted. At exit, events and
       packets were dropped for one to three cycles after ``rst_n`` rose.
     - serious
     - The synchronized reset forces ``fb_ready`` and ``l2_req_valid`` low
       after their registers. The entry and exit edges are specified, and the
       integration notes tell senders without a ready when the first accepted
       edge is.
     - ``reset`` (mid-traffic reset; transfers in the last cycle of reset and
       the first after it on every port)
   * - R7
     - The stage budget left out the launch clock-to-output. L4 at 650 to 800
       ps with wire failed by up to 54 ps at 1.0 GHz.
     - serious
     - Budgets restated (about 750 ps a stage at 1.0 GHz). The first
       placement still put L4 about 300 ps over, so the queue and filter
       writes moved to L5 behind four pending registers, with an exact check
       against the pending lines in L4. A table hit now takes 6 cycles.
     - runs p1 and p3 (placed timing at 1041.7 and 1000 ps), and every bench
       run, which checks the filter window and the hit latency
   * - R8
     - A clock gate enable from the accept logic failed its setup by about 46
       ps, and a gated group whose gate stayed off in reset kept stale valid
       bits.
     - serious
     - Each enable comes from state registered before L4 and is ORed with the
       internal reset.
     - ``reset`` (gated registers emptied by a reset); the gate enables
       come from the pending registers since run p3, and their placed timing
       is in that run's report
   * - R9
     - Repair stops at zero slack, so every repaired path would start the 1.0
       GHz ECO at about -42 ps, more than its 4% instance limit can buffer.
     - serious
     - The ECO's room comes from Vt swaps and sizing. The base uses RVT and
       LVT with at most 10% SLVT, and reports timing at 1.0 ns too.
     - the SLVT share script and WNS at 1.0 ns in each placed run record
   * - R10
     - Lines 0x100 and 0x204 need record macro 0's single read port in one
       cycle, and one random pair in four collides.
     - serious
     - Each record macro has a 2-entry event queue. An event that finds it
       full counts toward the epoch but is not looked up.
     - ``events`` (same-macro pairs every cycle, observed through the epoch
       rule)
   * - m1
     - Records were never cleared, so a line that was used, evicted and missed
       again about 300 cycles later still counted as late.
     - minor
     - Record valid bits in flops, cleared when an event uses the record.
     - ``events`` (re-miss after a useful hit)
   * - m2
     - The useful bit could land on an entry that had been replaced between
       issue and first hit.
     - minor
     - The read-modify-write sets the bit only if the entry still holds the
       recorded target.
     - ``training`` (entry replaced between issue and first hit)
   * - m3
     - Useful-bit writes were sent for entries whose bit was already set.
     - minor
     - The useful bit read at lookup travels with the line, and the write is
       skipped when it was set.
     - ``training`` (a burst of first hits on table prefetches whose useful
       bit was already set, with four demand misses in the same cycles that
       must all train; redundant requests would fill the training queue and
       drop some)
   * - m4
     - A threshold of 0 made cleared entries hit.
     - minor
     - A hit also needs confidence other than 0.
     - ``training`` (threshold 0 right after the clear)
   * - m5
     - The record clear and the handshake writes needed the one write port
       at once.
     - minor
     - No request issues during the clear (R5).
     - ``reset`` (no request before the clear ends)
   * - m6
     - The grid was sized at 960 MHz but is frozen for 1.0 GHz.
     - minor
     - The grid is sized for the 1.0 GHz power plus ECO margin, about 13.5
       mV or less at 960 MHz.
     - the ir check in both revisions' sign-off runs
   * - m7
     - The cell table added to 34,000, not 37,000.
     - minor
     - Table corrected. FILTER_ENTRIES is set from the first synthesis to come
       nearest 50,000 cells, and L4 must close at that size.
     - runs/ record of the first synthesis cell count
   * - m8
     - The clock sink count was 20 macro pins, not 24.
     - minor
     - Corrected: 16 table ``clk`` pins and ``rclk`` and ``wclk`` on each of
       the four record macros.
     - the clock tree report of the first routed run

Second review
-------------

A second reading of the plan against the statement of work worked four more
cases through it. Each case held, and each is fixed in the specification, the
RTL or the floorplan.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Depth 8, SEQ_LIMIT 4, an empty queue and a jump to line L. One cycle
       allocated L+1 to L+4, the next refused L+5 to L+8, and the frontier
       already stood at L+8, so those four lines were never requested.
     - serious
     - A sequential line refused for room or SEQ_LIMIT, or left without a
       candidate slot, moves the frontier back to it one cycle after L4. It
       is given up only when its run ends or the lookups reach it.
     - ``refill`` (paces of one to four edges a block, drops behind table
       targets), ``filter``
   * - S2
     - ``rst_n`` rising close to an edge can leave the first synchronizer
       stage undecided, so the internal reset can end one edge later than
       stated. A configuration packet sent in the promised first cycle was
       then lost, since ``l2_rsp_`` has no ready.
     - serious
     - The reset's end is stated as a one-cycle range, every later edge is
       counted from the actual end, and senders without ready start only
       after the later end.
     - ``reset`` and ``random`` with ``+reset_sync_late=1``, which shows the
       block the rise one edge late; the configuration packet test at both
       ends
   * - S3
     - The keep-out blocked routing only on M1 to M4, and the M5 to M7
       straps crossed it. Monitor wiring placed there by the integrator
       would short to the block's grid or signals.
     - serious
     - Obstructions on M1 to M7 over the keep-out, no rails or straps in it,
       and the hand-off LEF leaves it free on every layer.
     - the floorplan check (keep-out on every layer, no supply or signal
       shape inside) and its fault case; the hand-off read-back (no pin or
       obstruction of the LEF in the keep-out)
   * - S4
     - An event read A's record while the L2 accepted B at the same index.
       The event matched A's old data and cleared the valid bit that by then
       belonged to B, so B's first hit went uncounted. A same-row read and
       write in one cycle had no defined result.
     - moderate
     - A record write wins over a clear from an older read, and an event read
       at the edge of a write to its record finds nothing.
     - ``records`` (B's handshake at every offset around A's read)

Page revision review
--------------------

The page limit of the sequential unit (block specification, Sequential unit,
Page limit) was reviewed twice. The change request was worked through before it
was written down, and P1 to P5 were fixed in it. Then the requirements, the
changed specification sections and the RTL patch plan went to a reviewer with
no part in the patch, who worked the cases below through them step by step and
checked the traces on a cycle model written from the specification. Q1 to Q7
are that reviewer's findings. The cases that held are listed after the table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - D = 8, two blocks a cycle across the page at line 0x1040. Proposals
       stop at 0x103F, the lookups 0x1040 and 0x1041 continue the run and
       raise F to 0x1041, so 0x1040 and 0x1041 were never requested.
     - serious
     - When F + 1 before the cycle's lookups is the first line of L's page
       and every lookup continued the run, the proposals start at F + 1.
       No register is added.
     - ``page`` (page ends at depths 1, 4 and 8, one and two blocks a cycle,
       every line of the new page requested once)
   * - P2
     - The base is synthesized flat, so a net-by-net ECO cannot find the
       changed logic, and it lies on the unit's deepest loop.
     - serious
     - The changed RTL is synthesized with the base's settings, and a
       generated script replaces the cone between the unchanged registers.
       The RTL keeps the base's register inputs as nets, so the cone taps
       them. The unit's endpoints are timed before layout work.
     - the page round's record (cells added and removed, slack of the
       unit's registers before and after)
   * - P3
     - Equivalence had no valid reference: the base's netlist cannot equal
       the ECO's, and the gate-level runs would use it too.
     - serious
     - The level's reference netlist is the changed RTL synthesized with the
       base's settings.
     - sign-off's ``equiv`` and ``rtl`` items on ``bigfork_ipf_page``
   * - P4
     - With modulo-2^42 sums a new run at the top line with D = 4 proposed
       lines 0 to 3, and the line below the top did not propose the top.
     - serious
     - The bound is stated without wrap: a line is proposed only in L's
       page.
     - ``filter,line_top`` (rewritten top-line runs), ``page``
   * - P5
     - Existing directed runs expect lines past page ends (the reset run's
       random start crosses a page for 24 of 64 offsets, the top-line run
       expects lines 0 and 1).
     - minor
     - The testbench patch rewrites those expectations from the changed rule
       and lists each run so changed.
     - the testbench patch's header; every run passes on the changed RTL and
       fails on the frozen RTL
   * - Q1
     - The change request's example with one refusal. Lookups 0x103E and
       0x103F, R = 0x103E refused, F becomes R - 1 = 0x103D, the next
       lookups 0x1040 and 0x1041 start a new run, and 0x1040 and 0x1041 are
       lost. At D = 4 and SEQ_LIMIT = 4 this happened at every page crossing
       of a straight two-lane stream.
     - serious
     - In the page revision a refusal sets F to the larger of R - 1 and the
       cycle's last lookup line, so the run goes on and P1 applies. One
       compare, no register.
     - ``page_refusal`` (refusal at a page end, straight stream at the
       reset settings)
   * - Q2
     - D = 4, SEQ_LIMIT = 4, two blocks a cycle in pairs aligned to even
       lines: one edge in 32 had no request handshake (0.969), against the
       specified 0.99.
     - serious
     - The fix of Q1, which gives one handshake at every edge in the
       reviewer's model.
     - ``page_refusal`` (request rate across page crossings), ``workload``
   * - Q3
     - At one block a cycle, D = 4 and SEQ_LIMIT = 4, page ends cost three
       request slots and three lines per page (0.951).
     - minor
     - None in the RTL: the first lines of a page can only be proposed once
       the lookups reach it. The cost is stated in the specification.
     - block specification, Page limit
   * - Q4
     - It was not said whether F + 1 wraps in the run compare when F is the
       top line. A 41-line loop in the top page made 114 requests over three
       passes under one reading and 40 under the other.
     - minor
     - Stated: run continuation keeps the base's modulo 2^42, so a run whose
       F is the top line ends at its next lookup.
     - block specification, Page limit
   * - Q5
     - The interface paragraph promised the new page's first line whenever
       the run continued into it; lanes (0x1040, 0x1038) do not request
       0x1040.
     - minor
     - The paragraph states the exact condition and points to the block
       specification.
     - interface specification, sequential depth
   * - Q6
     - The plan's level section did not list ``bigfork_ipf_page``.
     - minor
     - Added with its clock, build and sign-off configuration.
     - block specification, Levels, names and revisions
   * - Q7
     - The patch plan left open whether a same-line pair counts as one lane
       and which depth the entered-page count uses.
     - minor
     - A same-line pair is one lookup (lane 1 invalid at the unit), and the
       count uses the depth of the run-update stage, as every other count.
     - ``page`` (same-line pair at 0x1040; depth changed at a page end)

Cases worked that held: a straight run to the page end at D = 1, 4 and 8 at one
and two blocks a cycle; new runs on the last one to four lines of a page; a run
entering a page at its first line and at a later line; a loop back across a
page boundary; R on the last line of a page with the lookups below it; R on the
next page's first line after the lookups passed it; two lookups of one cycle in
different pages; the top line and the line below it; sequential prefetch
disabled and enabled again at a page end; the depth changing at a page end; and
the patch plan against the specification on 10^6 random sequences of the
reviewer's model.
