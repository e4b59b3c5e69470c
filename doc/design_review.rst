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
