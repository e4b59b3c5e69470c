Page revision: testbench and reference model.

The model's sequential unit keeps every proposal inside the 4 KiB page of the
cycle's last lookup, proposes from the page's first line when every lookup of
the cycle continued a run whose frontier was the line before that page, and
proposes nothing past the top line. After a refusal that moves the frontier
back, the frontier becomes the larger of R - 1 and the last lookup of the
blocks accepted at the same edge, so a refused line that the lookups have
reached is given up and the run goes on. The explanation of loosely compared
requests accepts a sequential line only inside the page of the block that
caused it.

Existing runs whose expectations were rewritten, and why:
- reset: the DEPTH 2 probe after the reset draws its line at random, so 2 of
  64 offsets end at a page; the filter walk around the second reset draws its
  start at random, so 24 of 64 offsets cross a page. Both now expect the lines
  that the page rule gives.
- training: the threshold 0 probes after the clear draw the row at random, so
  their last lines can fall past a page end. Expected lines come from the rule.
- priority: the runs on consecutive edges with the L2 stalled start at random
  lines. Each run's share of SEQ_LIMIT now counts only the lines of its page.
- refill: the paced runs start at random and checked L+1 to L+8 every time.
  Past a page end the stream itself brings the proposals, so a refused line
  there can be reached first, and only the lines of L's page are checked. The
  lines without a candidate slot (random bits [5:2] in round 0) now come from
  the rule, which includes a second block that enters the next page.
- records: line A of round 6 of the table part has bits [8:0] = 448, the first
  line of a page, so a probe on A - 1 never asks for A. That round adds a block
  on A, which enters the page and asks for it.
- config: the run continued after sequential prefetch is enabled again, the
  DEPTH writes (L+1 to L+2+D) and the probe after the writes to registers 4 to
  15 start at random lines. Expected lines come from the rule.
- filter: lane 1 behind lane 0 at the end of a 16-line group (one group in four
  ends a page), blocks 1 to 4 lines back on the next edge, the filter ring at
  every alignment, two blocks in one line, lane 1 alone and two equal table
  targets now expect the lines of the rule. The window line and its 24 fresh
  blocks, the table target equal to the fourth line of the previous edge, the
  table target equal to a sequential line and the bank-order case keep their
  lines off a page end, since each needs every line it names.
- line_top: the stream through the top expected line 0 and 22 requests; line 0
  now has no run to continue, so 21 requests come and line 0 is absent. The
  new runs on the last eight lines and lane 1 behind lane 0 on the top line
  expected lines from line 0 on after the top line; they now stop there.

New runs, test names page and page_refusal (plusarg +test=page,page_refusal):
- page: a run through a page end at depths 1, 4 and 8, one block a cycle and
  pairs that meet or straddle the boundary (at depth 8 the pair 0x1040, 0x1041),
  with every line asked for once and no line of the next page presented before
  the seventh edge after the block that enters it; new runs on the last one to
  four lines of a page, then a block on the next page's first line; a page
  entered past its first line by a block, by a pair, and by pairs whose lanes
  do not both continue the run; a loop back across a page boundary; two lookups
  of one cycle in different pages; the top line and the line below it;
  sequential prefetch disabled and enabled again at a page end, and a page
  entered while it is disabled; adaptive depth lowered and raised by epochs
  while a run waits at a page end.
- page_refusal: the refused line R on the last line of a page, asked for again
  or reached by the lookups; R on the first line of the next page, not asked
  for by blocks of the old page, asked for by a block on it and given up by a
  block past it; a refused line passed by a lookup of its own edge, which is
  given up (F stays on that lookup, so the next probe asks for the lines above
  it and not for the refused line), and one that only lane 0 of a pair has
  passed, which is asked for again since lane 1 holds the last lookup; pairs on
  consecutive edges at depth 8 through 0x1040, where the table targets of
  0x1036 and 0x1037 leave 0x103E and 0x103F without a slot at the edge of the
  pair 0x103E, 0x103F, and 0x1040 and 0x1041 are still asked for, once each; a
  straight stream of pairs on even lines through four page ends at depth 4 and
  SEQ_LIMIT 4, where each page's first two lines are asked for once, no line of
  a page comes before the seventh edge after its first block, and the L2 takes
  a request at every edge from the first page entry to 16 edges after the
  fourth (l2_req_ready high, tags free, no table hits).

The bench allows twelve runs, so +test=filter and +test=line_top share the
entry +test=filter,line_top in the page level's design file, and
+test=page,page_refusal takes the freed entry.

--- a/tb/bigfork_ipf_tb.sv
+++ b/tb/bigfork_ipf_tb.sv
@@ -206,6 +206,7 @@
   longint last_event_edge = -1000;
   bit last_req_valid = 0;
   longint accepted_blocks = 0;
+  longint accepted_at [line_t];         // last acceptance edge of each block line
 
   // steady-window figures
   longint window_start = -1;
@@ -637,6 +638,8 @@
       last_accept_edge = k;
       accepted_blocks += $countones(accepted);
     end
+    if (accepted[0]) accepted_at[s.fb_line0] = k;
+    if (accepted[1]) accepted_at[s.fb_line1] = k;
 
     // fetch beats leave when accepted, or at once if not held
     if (fetch_queue.size() > 0) begin
@@ -789,6 +792,88 @@
     for (int i = 0; i < count; i++) lines.push_back(first + line_t'(i));
   endfunction
 
+  // PAGE RULE
+
+  typedef struct {
+    bit valid;
+    line_t start;
+    line_t frontier;
+  } run_t;
+
+  // Lines asked for by one cycle's lookups, with room for every line. Sums are taken in 64 bits,
+  // so nothing follows the top line.
+  function automatic void follow_run(inout run_t run, input line_t lookups [$], input int depth, ref line_t lines [$]);
+    longint unsigned entered;
+    longint unsigned last;
+    longint unsigned from_line;
+    longint unsigned to_line;
+    longint unsigned page_first;
+    bit continued;
+    entered = longint'(run.frontier);
+    continued = run.valid;
+    foreach (lookups[i]) begin
+      if (run.valid && lookups[i] >= run.start && lookups[i] <= run.frontier + 1) begin
+        if (lookups[i] > run.frontier) run.frontier = lookups[i];
+      end else begin
+        run.valid = 1;
+        run.start = lookups[i];
+        run.frontier = lookups[i];
+        continued = 0;
+      end
+    end
+    if (lookups.size() == 0) return;
+    last = longint'(lookups[lookups.size() - 1]);
+    page_first = last & ~64'h3F;
+    from_line = longint'(run.frontier) + 1;
+    if (continued && entered + 1 == page_first) from_line = entered + 1;
+    to_line = last + longint'(depth);
+    if (from_line + 3 < to_line) to_line = from_line + 3;
+    if (page_first + 63 < to_line) to_line = page_first + 63;
+    for (longint unsigned line = from_line; line <= to_line; line++) lines.push_back(line_t'(line));
+    if (from_line <= to_line) run.frontier = line_t'(to_line);
+  endfunction
+
+  // lines asked for by single blocks on successive edges, appended to lines
+  function automatic void follow_blocks(inout run_t run, input line_t blocks [$], input int depth, ref line_t lines [$]);
+    foreach (blocks[i]) begin
+      line_t lookup [$];
+      lookup.push_back(blocks[i]);
+      follow_run(run, lookup, depth, lines);
+    end
+  endfunction
+
+  // lines of a new run at line
+  function automatic void probe_lines(line_t line, int depth, ref line_t lines [$]);
+    run_t run;
+    line_t lookup [$];
+    run = '{default: 0};
+    lines.delete();
+    lookup.push_back(line);
+    follow_run(run, lookup, depth, lines);
+  endfunction
+
+  // the filter drops a line allocated within the last FILTER_ENTRIES allocations
+  function automatic void without_repeats(ref line_t lines [$]);
+    line_t kept [$];
+    foreach (lines[i]) begin
+      bit repeated;
+      repeated = 0;
+      for (int j = kept.size() - 1; j >= 0 && j >= kept.size() - FILTER_ENTRIES; j--) if (kept[j] == lines[i]) repeated = 1;
+      if (!repeated) kept.push_back(lines[i]);
+    end
+    lines = kept;
+  endfunction
+
+  // moves a line down its page so that the span lines above it stay in the page
+  function automatic line_t inside_page(line_t line, int span);
+    if (int'(line[5:0]) + span > 63) line[5] = 1'b0;
+    return line;
+  endfunction
+
+  function automatic line_t page_start(line_t line);
+    return {line[41:6], 6'h00};
+  endfunction
+
   // one step S to T in the predicted stream, then a demand miss on T
   task automatic teach(line_t source, line_t target);
     push_block(source);
@@ -1155,7 +1240,7 @@
     go_exact();
     probe_line = fresh_line();
     probe(probe_line, from);
-    run_lines(probe_line + 1, 2, expected);
+    probe_lines(probe_line, 2, expected);
     expect_lines($sformatf("new run after reset with DEPTH 2 written at R+3 (X=R+%0d)", x - r), from, expected);
     for (int i = 0; i < 2; i++) begin
       probe(stale_source[i], from);
@@ -1166,10 +1251,13 @@
     probe(stale_step_source, from);
     expect_absent("step recorded before the reset must not train after it", from, stale_step_target);
 
-    // A reset empties the filter: lines that filled every filter entry just before the reset
-    // are allocated again right after it. The ring is first brought to its start.
+    // A reset empties the filter: the walk's lines, allocated just before the reset, are
+    // allocated again right after it. The ring is first brought to its start, so the walk fills
+    // every entry unless it crosses a page.
     begin
       line_t walk;
+      line_t walk_blocks [$];
+      run_t walk_run;
       configure(3, 32'd1);
       go_exact();
       while (issue_count % FILTER_ENTRIES != 0) begin
@@ -1180,7 +1268,8 @@
       configure(2, 32'd32);
       go_exact();
       walk = fresh_line();
-      for (int i = 0; i < FILTER_ENTRIES; i += 4) push_block(walk - 1 + line_t'(i));
+      for (int i = 0; i < FILTER_ENTRIES; i += 4) walk_blocks.push_back(walk - 1 + line_t'(i));
+      foreach (walk_blocks[i]) push_block(walk_blocks[i]);
       wait_idle(12);
       rst_drive = 1'b0;
       tick(3);
@@ -1199,9 +1288,11 @@
       configure(2, 32'd32);
       go_exact();
       from = mark();
-      for (int i = 0; i < FILTER_ENTRIES; i += 4) push_block(walk - 1 + line_t'(i));
+      foreach (walk_blocks[i]) push_block(walk_blocks[i]);
       wait_idle(12);
-      run_lines(walk, FILTER_ENTRIES, expected);
+      walk_run = '{default: 0};
+      expected.delete();
+      follow_blocks(walk_run, walk_blocks, 4, expected);
       expect_lines("lines of every filter entry before a reset are allocated after it", from, expected);
     end
 
@@ -1341,7 +1432,7 @@
     for (int bank = 0; bank < 4; bank++) begin
       z = {13'(below(8192)), 19'h0, 8'(below(256)), 2'(bank)};
       probe(z, from);
-      run_lines(z + 1, 4, expected);
+      probe_lines(z, 4, expected);
       expect_lines($sformatf("threshold 0 after the clear, line %h with tag 0", z), from, expected);
     end
     s1 = fresh_in_bank(0);
@@ -1846,10 +1937,12 @@
         expected.delete();
         room = limit;
         foreach (runs[i]) begin
-          int admitted;
-          admitted = depth < room ? depth : room;
-          for (int line = 1; line <= admitted; line++) expected.push_back(runs[i] + line_t'(line));
-          room -= admitted;
+          line_t run [$];
+          probe_lines(runs[i], depth, run);
+          foreach (run[j]) if (room > 0) begin
+            expected.push_back(run[j]);
+            room--;
+          end
         end
         expect_lines($sformatf("runs on consecutive edges with the L2 stalled, depth %0d, SEQ_LIMIT %0d", depth, limit), from, expected);
         if (!model.exact) bench_fail($sformatf("SEQ_LIMIT %0d boundary: exact comparison lost (%s)", limit, model.exact_lost));
@@ -1871,8 +1964,9 @@
     configure(3, 32'd8);
     go_exact();
 
-    // one block every PACE edges from line L on; from two edges a block, L+1 to L+8 come back
-    // before the stream reaches them
+    // One block every PACE edges from line L on. From two edges a block, the lines L+1 to L+8 of
+    // L's page come back before the stream reaches them. Past the page end the stream itself
+    // brings the proposals, so a refused line there can be reached first.
     for (int pace = 1; pace <= 4; pace++) begin
       start = fresh_line();
       from = mark();
@@ -1882,7 +1976,7 @@
       end
       wait_fetch_done();
       wait_idle(20);
-      if (pace > 1) for (int i = 1; i <= 8; i++)
+      if (pace > 1) for (int i = 1; i <= 8; i++) if (int'(start[5:0]) + i < 64)
         expect_requested($sformatf("refused line L+%0d with a block every %0d edges", i, pace), from, start + line_t'(i));
       if (!model.exact) bench_fail($sformatf("refill, a block every %0d edges: exact comparison lost (%s)", pace, model.exact_lost));
     end
@@ -1922,6 +2016,8 @@
     for (int round = 0; round < 2; round++) begin
       line_t second;
       line_t single;
+      line_t lookups [$];
+      run_t run;
       second = table_sources[4 * round + 2];
       single = table_sources[4 * round + 3];
       from = mark();
@@ -1929,17 +2025,22 @@
       push_fetch_gap(6);
       push_block(second + 1);
       wait_idle(20);
-      run_lines(second + 1, 5, expected);
-      expected.push_front(table_targets[4 * round + 2]);
-      expected.push_front(table_targets[4 * round]);
+      run = '{default: 0};
+      expected = '{table_targets[4 * round], table_targets[4 * round + 2]};
+      lookups = '{table_sources[4 * round], second};
+      follow_run(run, lookups, 4, expected);
+      lookups = '{second + 1};
+      follow_run(run, lookups, 4, expected);
       expect_lines($sformatf("sequential lines without a slot behind two table targets, round %0d", round), from, expected);
       from = mark();
       push_block(single);
       push_fetch_gap(6);
       push_block(single + 1);
       wait_idle(20);
-      run_lines(single + 1, 5, expected);
-      expected.push_front(table_targets[4 * round + 3]);
+      run = '{default: 0};
+      expected = '{table_targets[4 * round + 3]};
+      lookups = '{single, single + 1};
+      follow_blocks(run, lookups, 4, expected);
       expect_lines($sformatf("sequential line without a slot behind one table target, round %0d", round), from, expected);
     end
     if (!model.exact) bench_fail($sformatf("refill after the candidate stage: exact comparison lost (%s)", model.exact_lost));
@@ -2568,7 +2669,12 @@
     for (int i = 0; i < 8; i++) begin
       a_lines[i] = fresh_line();
       a_lines[i][8:0] = 9'(400 + 8 * i);
-      probe(a_lines[i] - 1, from);
+
+      // A on the first line of a page is asked for once the run enters that page
+      from = mark();
+      push_block(a_lines[i] - 1);
+      if (a_lines[i][5:0] == 6'h00) push_block(a_lines[i]);
+      wait_idle(14);
       expect_requested("record of line A", from, a_lines[i]);
     end
     configure(0, 32'hD);
@@ -2716,7 +2822,16 @@
     configure(0, 32'hF);
     go_exact();
     probe(x + 1, from);
-    expected.push_back(x + 5);
+    begin
+      run_t run;
+      line_t blocks [$];
+      run = '{default: 0};
+      blocks = '{x};
+      follow_blocks(run, blocks, 4, expected);
+      expected.delete();
+      blocks = '{x + 1};
+      follow_blocks(run, blocks, 4, expected);
+    end
     expect_lines("run continued after sequential prefetch is enabled again", from, expected);
 
     // training enable
@@ -2790,7 +2905,14 @@
       push_block(x + 2);
       wait_fetch_done();
       wait_idle(14);
-      run_lines(x + 1, 2 + effective, expected);
+      begin
+        run_t run;
+        line_t blocks [$];
+        run = '{default: 0};
+        blocks = '{x, x + 1, x + 2};
+        expected.delete();
+        follow_blocks(run, blocks, effective, expected);
+      end
       expect_lines($sformatf("DEPTH written as %0d", written), from, expected);
     end
 
@@ -2802,7 +2924,7 @@
     go_exact();
     x = fresh_line();
     probe(x, from);
-    run_lines(x + 1, 4, expected);
+    probe_lines(x, 4, expected);
     expect_lines("writes to registers 4 to 15 ignored", from, expected);
 
     // a SEQ_LIMIT write during traffic takes effect within the allowed window
@@ -2885,28 +3007,38 @@
       push_fetch_gap(6);
       push_pair(end_of_group, end_of_group - 2);
       wait_idle(20);
-      expected = '{end_of_group - 4, end_of_group - 3, end_of_group - 2, end_of_group - 1, end_of_group + 1, end_of_group + 2};
+      begin
+        run_t run;
+        line_t lookups [$];
+        run = '{default: 0};
+        expected.delete();
+        lookups = '{end_of_group - 5};
+        follow_run(run, lookups, 4, expected);
+        lookups = '{end_of_group, end_of_group - 2};
+        follow_run(run, lookups, 4, expected);
+      end
       expect_lines("lane 1 behind lane 0 at the end of a 16-line group", from, expected);
     end
 
     configure(3, 32'd1);
     go_exact();
 
-    // a line comes back only after FILTER_ENTRIES other allocations
-    b = fresh_line();
+    // A line comes back only after FILTER_ENTRIES other allocations. Every block here is kept off
+    // a page end, so that it allocates exactly one line.
+    b = inside_page(fresh_line(), 1);
     held_lines.push_back(b + 1);
     probe(b, from);
     expected = '{b + 1};
     expect_lines("first allocation of the window line", from, expected);
     for (int i = 0; i < FILTER_ENTRIES - 1; i++) begin
-      push_block(fresh_line());
+      push_block(inside_page(fresh_line(), 1));
       push_fetch_gap(3);
     end
     wait_idle(14);
     probe(b, from);
     expected.delete();
     expect_lines($sformatf("line allocated %0d allocations ago", FILTER_ENTRIES - 1), from, expected);
-    push_block(fresh_line());
+    push_block(inside_page(fresh_line(), 1));
     wait_idle(14);
     probe(b, from);
     expected.push_back(b + 1);
@@ -2925,12 +3057,19 @@
       push_block(x);
       push_block(x - line_t'(back));
       wait_idle(12);
-      run_lines(x + 1, 4, expected);
-      for (int i = back; i >= 1; i--) expected.push_back(x + 1 - line_t'(i));
+      begin
+        run_t run;
+        line_t blocks [$];
+        run = '{default: 0};
+        blocks = '{x, x - line_t'(back)};
+        expected.delete();
+        follow_blocks(run, blocks, 4, expected);
+        without_repeats(expected);
+      end
       expect_lines($sformatf("block %0d lines back on the next edge", back), from, expected);
     end
-    s = fresh_line();
-    x = fresh_line();
+    s = inside_page(fresh_line(), 3);
+    x = inside_page(fresh_line(), 4);
     teach(s, x + 4);
     flush_filter();
     from = mark();
@@ -2953,8 +3092,15 @@
         push_block(x - 1);
         push_block(x);
         wait_idle(12);
-        run_lines(x + 1, depth, expected);
-        expected.push_back(x);
+        begin
+          run_t run;
+          line_t blocks [$];
+          run = '{default: 0};
+          blocks = '{x, x - 1, x};
+          expected.delete();
+          follow_blocks(run, blocks, depth, expected);
+          without_repeats(expected);
+        end
         expect_lines($sformatf("lines written into the filter ring, depth %0d, turn %0d", depth, turn), from, expected);
       end
     end
@@ -2965,17 +3111,17 @@
     from = mark();
     push_pair(x, x);
     wait_idle(14);
-    run_lines(x + 1, 4, expected);
+    probe_lines(x, 4, expected);
     expect_lines("two blocks in one line", from, expected);
     x = fresh_line();
     from = mark();
     push_lane1(x);
     wait_idle(14);
-    run_lines(x + 1, 4, expected);
+    probe_lines(x, 4, expected);
     expect_lines("block on lane 1 alone", from, expected);
 
     // a table target equal to a sequential line of the same cycle keeps the lower slot
-    s = fresh_line();
+    s = inside_page(fresh_line(), 3);
     t = s + 2;
     teach(s, t);
     flush_filter();
@@ -3026,14 +3172,16 @@
     t1 = fresh_line();
     t2 = fresh_line();
     s = fresh_in_bank(3);
-    x = fresh_in_bank(1);
+    x = inside_page(fresh_in_bank(1), 5);
     teach(s, t1);
     teach(x, t2);
     flush_filter();
     from = mark();
     push_pair(s1, s2);
     wait_idle(14);
-    expected = '{t, s2 + 1, s2 + 2};
+    probe_lines(s2, 4, expected);
+    while (expected.size() > 2) void'(expected.pop_back());
+    expected.push_front(t);
     expect_lines("two equal table targets in one cycle", from, expected);
     from = mark();
     push_pair(s, x);
@@ -3047,8 +3195,8 @@
     expect_lines("sequential lines that did not fit are proposed again by the next block of the run", from, expected);
   endtask
 
-  // Lines at the top of the 42-bit line space. Line arithmetic wraps through line 0, while the
-  // unsigned compares of the run rule end a run there.
+  // Lines at the top of the 42-bit line space. Nothing is proposed past the top line, and the
+  // unsigned compares of the run rule end a run at line 0.
   task automatic test_line_top();
     line_t top;
     line_t seen [$];
@@ -3060,7 +3208,8 @@
     configure(3, 32'd8);
     go_exact();
 
-    // a stream through the top, a block every other edge, asks for every line once
+    // A stream through the top, a block every other edge, asks for every line once except line
+    // 0, which block 0 finds with no run to continue.
     from = mark();
     for (int i = -9; i <= 5; i++) begin
       push_block(line_t'(i));
@@ -3068,8 +3217,9 @@
     end
     wait_idle(20);
     requested_since(from, seen);
-    for (int i = -8; i <= 13; i++) expect_requested($sformatf("line %0d from the top in a stream through line 0", i), from, line_t'(i));
-    if (seen.size() != 22) bench_fail($sformatf("stream through line 0: expected 22 requests, seen %s", line_list(seen)));
+    for (int i = -8; i <= 13; i++) if (i != 0) expect_requested($sformatf("line %0d from the top in a stream through line 0", i), from, line_t'(i));
+    expect_absent("line 0 in a stream through line 0", from, '0);
+    if (seen.size() != 21) bench_fail($sformatf("stream through line 0: expected 21 requests, seen %s", line_list(seen)));
 
     // runs that start on each of the last eight lines
     configure(3, 32'd4);
@@ -3077,7 +3227,7 @@
       flush_filter();
       go_exact();
       probe(top - line_t'(back), from);
-      run_lines(top - line_t'(back) + 1, 4, expected);
+      probe_lines(top - line_t'(back), 4, expected);
       expect_lines($sformatf("new run %0d lines below the top", back), from, expected);
     end
 
@@ -3091,7 +3241,7 @@
       bench_fail("step from the line below the top to line 0: expected line 0 as a table target first");
 
     // lane 0 on the top line extends the run to F = top, so F + 1 is 0 and lane 1 a few lines
-    // behind starts a run of its own
+    // behind starts a run of its own, which stops at the top line
     flush_filter();
     go_exact();
     from = mark();
@@ -3099,13 +3249,457 @@
     push_fetch_gap(6);
     push_pair(top, top - 2);
     wait_idle(20);
-    expected = '{top - 4, top - 3, top - 2, top - 1, top, '0, 1};
+    expected = '{top - 4, top - 3, top - 2, top - 1, top};
     expect_lines("lane 1 behind lane 0 on the top line", from, expected);
 
     if (!model.exact) bench_fail($sformatf("line space top: exact comparison lost (%s)", model.exact_lost));
     configure(2, 32'd4);
   endtask
 
+  // PAGE LIMIT
+
+  // No line of the page of block entry may be presented before edge a+7, with a the edge that
+  // accepted entry.
+  function automatic void expect_after_entry(string what, int from, line_t entry);
+    longint earliest;
+    if (!accepted_at.exists(entry)) begin
+      bench_fail($sformatf("%s: block %h was never accepted", what, entry));
+      return;
+    end
+    earliest = accepted_at[entry] + HIT_LATENCY + 1;
+    for (int i = from; i < requests.size(); i++)
+      if (requests[i].line[41:6] == entry[41:6] && requests[i].first < earliest)
+        bench_fail($sformatf("%s: line %h presented at edge %0d, expected no line of the page before edge %0d, 7 edges after block %h", what, requests[i].line, requests[i].first, earliest, entry));
+  endfunction
+
+  task automatic push_lines(line_t lines [$]);
+    foreach (lines[i]) push_block(lines[i]);
+  endtask
+
+  function automatic void expect_once(string what, int from, line_t line);
+    int count;
+    line_t seen [$];
+    count = 0;
+    for (int i = from; i < requests.size(); i++) if (requests[i].line == line) count++;
+    requested_since(from, seen);
+    if (count != 1) bench_fail($sformatf("%s: expected one request for line %h, seen %0d in %s", what, line, count, line_list(seen)));
+  endfunction
+
+  // A request taken by the L2 at every edge from first to last
+  function automatic void expect_every_edge(string what, longint first, longint last);
+    longint taken;
+    longint missing;
+    taken = 0;
+    missing = -1;
+    for (longint k = first; k <= last; k++) begin
+      bit found;
+      found = 0;
+      for (int i = requests.size() - 1; i >= 0 && requests[i].at >= first; i--) if (requests[i].at == k) found = 1;
+      if (found) taken++;
+      else if (missing < 0) missing = k;
+    end
+    $display("%s: %0d requests taken in %0d edges, %0.4f a cycle", what, taken, last - first + 1, real'(taken) / real'(last - first + 1));
+    if (missing >= 0) bench_fail($sformatf("%s: expected a request taken at every edge from %0d to %0d, seen %0d, the first edge without one %0d", what, first, last, taken, missing));
+  endfunction
+
+  task automatic test_page();
+    line_t next;
+    line_t ending;
+    line_t region;
+    line_t top;
+    line_t blocks [$];
+    line_t lookups [$];
+    line_t expected [$];
+    line_t seen [$];
+    run_t run;
+    int depths [3];
+    int from;
+    start_run();
+    configure(2, 32'd32);
+    go_exact();
+
+    // A run through a page end asks for each line once, and for lines of the next page only
+    // after a block reaches that page. Pairs either meet the page boundary or straddle it. At
+    // depth 8 the pair 0x1040, 0x1041 asks for 0x1040 to 0x1043.
+    depths = '{1, 4, 8};
+    foreach (depths[d]) begin
+      configure(3, 32'(depths[d]));
+      go_exact();
+      for (int shape = 0; shape < 3; shape++) begin
+        next = (depths[d] == 8 && shape == 1) ? 42'h1040 : page_start(fresh_line()) + 42'h40;
+        run = '{default: 0};
+        expected.delete();
+        from = mark();
+        for (int i = (shape == 2) ? 11 : 12; i > -12; i -= (shape == 0) ? 1 : 2) begin
+          line_t block;
+          block = next - line_t'(i);
+          lookups.delete();
+          lookups.push_back(block);
+          if (shape != 0) lookups.push_back(block + 1);
+          if (shape == 0) push_block(block);
+          else push_pair(block, block + 1);
+          follow_run(run, lookups, depths[d], expected);
+        end
+        wait_fetch_done();
+        wait_idle(20);
+        expect_lines($sformatf("run through a page end, depth %0d, %s", depths[d], (shape == 0) ? "one block a cycle" : ((shape == 1) ? "pairs meeting the page boundary" : "pairs across the page boundary")), from, expected);
+        expect_requested($sformatf("first line of the next page, depth %0d, shape %0d", depths[d], shape), from, next);
+        expect_after_entry($sformatf("next page at depth %0d, shape %0d", depths[d], shape), from, next);
+      end
+    end
+
+    // new runs on the last lines of a page, then a block on the first line of the next page
+    foreach (depths[d]) begin
+      if (depths[d] == 1) continue;
+      configure(3, 32'(depths[d]));
+      go_exact();
+      for (int back = 0; back < 4; back++) begin
+        next = page_start(fresh_line()) + 42'h40;
+        probe(next - 1 - line_t'(back), from);
+        run_lines(next - line_t'(back), back, expected);
+        expect_lines($sformatf("new run %0d lines before the page end, depth %0d", back, depths[d]), from, expected);
+        probe(next, from);
+        run_lines(next, 4, expected);
+        expect_lines($sformatf("first line of a page after a run that stopped at its end, depth %0d", depths[d]), from, expected);
+      end
+    end
+
+    // Entering past the first line starts a new run, and so does a pair whose lanes do not both
+    // continue the run, so the first lines of the page are not requested.
+    configure(3, 32'd4);
+    go_exact();
+    for (int entering = 0; entering < 4; entering++) begin
+      next = page_start(fresh_line()) + 42'h40;
+      probe(next - 4, from);
+      expected = '{next - 3, next - 2, next - 1};
+      expect_lines("run up to the page end", from, expected);
+      from = mark();
+      case (entering)
+        0: begin
+          push_block(next + 1);
+          expected = '{next + 2, next + 3, next + 4, next + 5};
+        end
+        1: begin
+          push_pair(next + 2, next + 3);
+          expected = '{next + 4, next + 5, next + 6, next + 7};
+        end
+        2: begin
+          push_pair(next, next + 5);
+          expected = '{next + 6, next + 7, next + 8, next + 9};
+        end
+        default: begin
+          push_pair(next + 5, next);
+          expected = '{next + 1, next + 2, next + 3, next + 4};
+        end
+      endcase
+      wait_idle(14);
+      expect_lines($sformatf("page entered past its first line, case %0d", entering), from, expected);
+    end
+
+    // A loop back across a page boundary asks for nothing the first pass asked for. Depth 1 keeps
+    // the first lines of the page out of the filter by the second pass.
+    configure(3, 32'd1);
+    go_exact();
+    next = page_start(fresh_line()) + 42'h40;
+    blocks.delete();
+    for (int i = -4; i <= 30; i++) blocks.push_back(next + line_t'(i));
+    from = mark();
+    push_lines(blocks);
+    wait_idle(14);
+    run_lines(next - 3, 35, expected);
+    expect_lines("first pass of a loop across a page boundary", from, expected);
+    blocks.push_back(next + 31);
+    from = mark();
+    push_lines(blocks);
+    wait_idle(14);
+    expected = '{next + 32};
+    expect_lines("loop back across a page boundary", from, expected);
+
+    // two lookups of one cycle in different pages: the last lookup's page bounds the proposals
+    configure(3, 32'd4);
+    go_exact();
+    next = page_start(fresh_line()) + 42'h40;
+    probe(next - 4, from);
+    from = mark();
+    push_pair(next, next - 1);
+    wait_idle(14);
+    expected.delete();
+    expect_lines("pair with lane 1 on the last line of the page that lane 0 left", from, expected);
+    from = mark();
+    push_pair(next + 1, next + 2);
+    wait_idle(14);
+    expected = '{next + 3, next + 4, next + 5, next + 6};
+    expect_lines("pair after the run entered the page from lane 0", from, expected);
+    ending = page_start(fresh_line()) + 42'h3F;
+    next = inside_page(fresh_in_bank(1), 4);
+    from = mark();
+    push_pair(next, ending);
+    wait_idle(14);
+    expected.delete();
+    expect_lines("new run on the last line of a page in lane 1", from, expected);
+    ending = page_start(fresh_line()) + 42'h3F;
+    next = inside_page(fresh_in_bank(1), 4);
+    from = mark();
+    push_pair(ending, next);
+    wait_idle(14);
+    run_lines(next + 1, 4, expected);
+    expect_lines("lane 0 on the last line of a page, lane 1 in another page", from, expected);
+
+    // the top line and the line below it
+    configure(3, 32'd8);
+    flush_filter();
+    go_exact();
+    top = '1;
+    from = mark();
+    blocks = '{top - 2, top - 1, top, '0, 1};
+    push_lines(blocks);
+    wait_idle(14);
+    expected = '{top - 1, top, 1, 2, 3, 4, 5, 6, 7, 8};
+    expect_lines("blocks through the top line, depth 8", from, expected);
+    flush_filter();
+    go_exact();
+    probe(top - 1, from);
+    expected = '{top};
+    expect_lines("new run on the line below the top", from, expected);
+    probe(top, from);
+    expected.delete();
+    expect_lines("block on the top line", from, expected);
+    flush_filter();
+    go_exact();
+    probe(top, from);
+    expect_lines("new run on the top line", from, expected);
+
+    // sequential prefetch disabled at a page end, the run still tracked
+    configure(3, 32'd4);
+    for (int entered = 0; entered < 2; entered++) begin
+      next = page_start(fresh_line()) + 42'h40;
+      configure(0, 32'hD);
+      go_exact();
+      from = mark();
+      if (entered == 0) push_block(next - 3);
+      else begin
+        blocks = '{next - 3, next - 2, next, next + 1};
+        push_lines(blocks);
+      end
+      wait_idle(14);
+      expected.delete();
+      expect_lines("sequential prefetch disabled", from, expected);
+      configure(0, 32'hF);
+      go_exact();
+      probe((entered == 0) ? next : next + 2, from);
+      if (entered == 0) run_lines(next, 4, expected);
+      else expected = '{next + 6};
+      expect_lines((entered == 0) ? "page entered after sequential prefetch is enabled again at its end" :
+                   "run continued after entering a page with sequential prefetch disabled", from, expected);
+    end
+
+    // Adaptive depth changes while a run waits at a page end: an epoch with nothing found lowers
+    // the depth from 2 to 1, and one with 32 late events raises it to 2 again.
+    configure(3, 32'd2);
+    go_exact();
+    next = page_start(fresh_line()) + 42'h40;
+    probe(next - 3, from);
+    expected = '{next - 2, next - 1};
+    expect_lines("run up to the page end at depth 2", from, expected);
+    finish_epoch(0);
+    go_exact();
+    probe(next, from);
+    expected = '{next, next + 1};
+    expect_lines("page entered after the depth fell to 1", from, expected);
+    probe(next + 1, from);
+    expected = '{next + 2};
+    expect_lines("run continued at depth 1", from, expected);
+    region = page_start(fresh_line()) + 42'h4;
+    blocks.delete();
+    for (int i = 0; i < 40; i++) blocks.push_back(region + line_t'(i));
+    from = mark();
+    push_lines(blocks);
+    wait_idle(14);
+    requested_since(from, seen);
+    if (seen.size() != 40) bench_fail($sformatf("records for late events: expected 40 requests, seen %0d", seen.size()));
+    for (int i = 1; i <= 32; i++) push_event(MISS, region + line_t'(i));
+    wait_idle(20);
+    next = page_start(fresh_line()) + 42'h40;
+    probe(next - 2, from);
+    expected = '{next - 1};
+    expect_lines("run up to the page end at depth 1", from, expected);
+    finish_epoch(32);
+    go_exact();
+    probe(next, from);
+    expected = '{next, next + 1, next + 2};
+    expect_lines("page entered after the depth rose to 2", from, expected);
+    probe(next + 1, from);
+    expected = '{next + 3};
+    expect_lines("run continued at depth 2", from, expected);
+
+    if (!model.exact) bench_fail($sformatf("page limit: exact comparison lost (%s)", model.exact_lost));
+    configure(2, 32'd4);
+    configure(3, 32'd4);
+  endtask
+
+  // A run up to the page end before next with the L2 stalled, at depth 8. The first block's four
+  // lines leave two in the output buffer and two waiting, so at SEQ_LIMIT 5 the second block's
+  // last line is refused. At SEQ_LIMIT 6 all four are taken and a block on next finds the queue
+  // at the limit.
+  task automatic stall_to_page_end(line_t next, int limit, bit enter);
+    configure(2, 32'(limit));
+    go_exact();
+    ready_mode = READY_LOW;
+    push_block(next - 9);
+    push_fetch_gap(8);
+    push_block(next - 8);
+    if (enter) begin
+      push_fetch_gap(8);
+      push_block(next);
+    end
+    wait_fetch_done();
+    tick(12);
+    ready_mode = READY_HIGH;
+    wait_idle(14);
+  endtask
+
+  // The lowest refused line R on the last line of a page and on the first line of the next
+  task automatic test_page_refusal();
+    line_t next;
+    line_t targets [2];
+    line_t expected [$];
+    int from;
+    start_run();
+    configure(3, 32'd8);
+
+    // R on the last line: the run asks for it again, unless the lookups reach it first
+    for (int reached = 0; reached < 2; reached++) begin
+      next = page_start(fresh_line()) + 42'h40;
+      from = mark();
+      stall_to_page_end(next, 5, 0);
+      run_lines(next - 8, 7, expected);
+      expect_lines("SEQ_LIMIT 5 refuses the last line of the page", from, expected);
+      from = mark();
+      if (reached == 0) push_block(next - 3);
+      else push_block(next - 1);
+      push_block(next);
+      wait_idle(14);
+      run_lines(next, 4, expected);
+      if (reached == 0) expected.push_front(next - 1);
+      expect_lines((reached == 0) ? "refused last line asked for again, then the next page entered" :
+                   "refused last line reached by the lookups, then the next page entered", from, expected);
+      expect_after_entry("next page after a refused last line", from, next);
+    end
+
+    // R on the first line of the next page: blocks of the old page do not ask for it, a block on
+    // it does, and a block past it starts a new run
+    for (int reached = 0; reached < 2; reached++) begin
+      next = page_start(fresh_line()) + 42'h40;
+      from = mark();
+      stall_to_page_end(next, 6, 1);
+      run_lines(next - 8, 8, expected);
+      expect_lines("SEQ_LIMIT 6 refuses the lines of the next page", from, expected);
+      if (reached == 0) begin
+        probe(next - 2, from);
+        expected.delete();
+        expect_lines("refused first line of the next page not asked for by the old page", from, expected);
+        probe(next, from);
+        run_lines(next, 4, expected);
+        expect_lines("refused first line asked for again as the run enters its page", from, expected);
+      end else begin
+        probe(next + 1, from);
+        run_lines(next + 2, 4, expected);
+        expect_lines("block past the refused first line starts a new run", from, expected);
+      end
+    end
+
+    // A refused line that a lookup of its own edge has passed is given up. The refusal of next + 2
+    // leaves F on that lookup, next + 3, so the probe on next + 2 asks for next + 4 to next + 7,
+    // less next + 5, which the filter holds.
+    configure(2, 32'd1);
+    go_exact();
+    next = inside_page(fresh_line(), 12);
+    from = mark();
+    push_block(next);
+    push_fetch_gap(3);
+    push_block(next + 3);
+    wait_idle(14);
+    expected = '{next + 1, next + 5};
+    expect_lines("SEQ_LIMIT 1 refuses all but the lowest line of each block", from, expected);
+    configure(2, 32'd32);
+    go_exact();
+    probe(next + 2, from);
+    expected = '{next + 4, next + 6, next + 7};
+    expect_lines("refused line passed by a lookup of its own edge, given up", from, expected);
+    expect_absent("refused line passed by a lookup of its own edge", from, next + 3);
+
+    // The same with the pair next + 3, next + 1 at the refusal edge. The last lookup, next + 1, is
+    // below the refused line, so F becomes next + 1 and the probe asks for next + 2 again.
+    configure(2, 32'd1);
+    go_exact();
+    next = inside_page(fresh_line(), 12);
+    from = mark();
+    push_block(next);
+    push_fetch_gap(3);
+    push_pair(next + 3, next + 1);
+    wait_idle(14);
+    expected = '{next + 1, next + 5};
+    expect_lines("SEQ_LIMIT 1 with a pair in falling order at the refusal edge", from, expected);
+    configure(2, 32'd32);
+    go_exact();
+    probe(next + 2, from);
+    expected = '{next + 3, next + 4, next + 6};
+    expect_lines("refused line above the last lookup of its own edge, asked for again", from, expected);
+
+    // Pairs on consecutive edges at depth 8 from 0x1032. The table targets of 0x1036 and 0x1037
+    // take two candidate slots, so 0x103E and 0x103F find none and are refused at the edge that
+    // accepts the pair 0x103E, 0x103F. They are given up there, and the pair 0x1040, 0x1041 still
+    // enters the page and asks for 0x1040 to 0x1043.
+    configure(2, 32'd32);
+    go_exact();
+    targets[0] = fresh_line();
+    targets[1] = fresh_line();
+    teach(42'h1036, targets[0]);
+    teach(42'h1037, targets[1]);
+    flush_filter();
+    go_exact();
+    from = mark();
+    for (line_t line = 42'h1032; line < 42'h1048; line += 2) push_pair(line, line + 1);
+    wait_fetch_done();
+    wait_idle(20);
+    run_lines(42'h1034, 8, expected);
+    expected.push_back(targets[0]);
+    expected.push_back(targets[1]);
+    expected.push_back(42'h103C);
+    expected.push_back(42'h103D);
+    for (int i = 0; i < 16; i++) expected.push_back(42'h1040 + line_t'(i));
+    expect_lines("pairs through 0x1040 at depth 8 with 0x103E refused at the page end", from, expected);
+    expect_once("first line of the page after 0x103E was refused", from, 42'h1040);
+    expect_once("second line of the page after 0x103E was refused", from, 42'h1041);
+
+    // Pairs on even lines at every edge through four page ends, at depth 4 and SEQ_LIMIT 4. The
+    // queue stays at the limit, so lines are refused at every page end while the lookups stand on
+    // the last lines. Each page's first two lines are asked for once, and the L2 takes a request
+    // at every edge from the first page entry to 16 edges after the fourth.
+    configure(2, 32'd4);
+    configure(3, 32'd4);
+    go_exact();
+    next = page_start(fresh_line()) + 42'h40;
+    from = mark();
+    for (int i = -32; i < 3 * 64 + 48; i += 2) push_pair(next + line_t'(i), next + line_t'(i + 1));
+    wait_fetch_done();
+    wait_idle(20);
+    for (int page = 0; page < 4; page++) begin
+      line_t first_line;
+      first_line = next + line_t'(64 * page);
+      expect_once($sformatf("first line of page %0d in a straight stream at the reset settings", page + 1), from, first_line);
+      expect_once($sformatf("second line of page %0d in a straight stream at the reset settings", page + 1), from, first_line + 1);
+      expect_after_entry($sformatf("page %0d in a straight stream at the reset settings", page + 1), from, first_line);
+    end
+    if (accepted_at.exists(next) && accepted_at.exists(next + 42'hC0))
+      expect_every_edge("straight stream through four page ends", accepted_at[next], accepted_at[next + 42'hC0] + 16);
+    else bench_fail("straight stream through four page ends: page entries never accepted");
+
+    if (!model.exact) bench_fail($sformatf("refusals at a page end: exact comparison lost (%s)", model.exact_lost));
+    configure(2, 32'd4);
+    configure(3, 32'd4);
+  endtask
+
   task automatic test_random();
     longint end_edge;
     line_t sources [$];
@@ -3192,6 +3786,7 @@
       "events": return 14000;
       "training": return 20000;
       "records": return 16000;
+      "page": return 16000;
       default: return 12000;
     endcase
   endfunction
@@ -3212,6 +3807,8 @@
       "config": test_config();
       "filter": test_filter();
       "line_top": test_line_top();
+      "page": test_page();
+      "page_refusal": test_page_refusal();
       "random": test_random();
       default: bench_fail($sformatf("unknown test '%s'", name));
     endcase
--- a/tb/ipf_model.sv
+++ b/tb/ipf_model.sv
@@ -157,6 +157,8 @@
   bit refusal_valid;
   line_t refusal_line;                  // lowest sequential line refused at this edge's admission
   bit seq_new_run;
+  bit seq_looked;                       // blocks accepted at this edge
+  line_t seq_last;                      // last lookup of this edge
   cand_t queue[$];
   longint queue_at[$];
   cand_t output_buffer[$];              // two-entry L2 output buffer, oldest entry presented
@@ -270,6 +272,8 @@
     refusal_valid = 0;
     refusal_line = '0;
     seq_new_run = 0;
+    seq_looked = 0;
+    seq_last = '0;
     queue.delete();
     queue_at.delete();
     output_buffer.delete();
@@ -580,12 +584,18 @@
 
   // SEQUENTIAL UNIT
 
+  // Proposals stay in the page of the last lookup. The bounds are taken one bit wider than a line,
+  // so nothing follows the top line.
   function void sequential(line_t lines [$], ref cand_t proposals [$]);
     line_t last;
-    longint unsigned span;
-    longint unsigned reach;
-    longint unsigned count;
+    line_t entered;
+    bit continued;
+    bit [42:0] first;
+    bit [42:0] bound;
+    bit [42:0] page_end;
     proposals.delete();
+    entered = seq_frontier;
+    continued = seq_valid;
     foreach (lines[i]) begin
       if (seq_valid && lines[i] >= seq_start && lines[i] <= seq_frontier + 1) begin
         if (lines[i] > seq_frontier) seq_frontier = lines[i];
@@ -594,22 +604,30 @@
         seq_start = lines[i];
         seq_frontier = lines[i];
         seq_new_run = 1;
+        continued = 0;
       end
       last = lines[i];
     end
     if (lines.size() == 0) return;
-    span = longint'(seq_frontier - last);
-    if (span >= longint'(depth)) return;
-    reach = longint'(depth) - span;
-    count = (reach < 4) ? reach : 4;
-    for (int i = 1; i <= int'(count); i++) begin
+    seq_looked = 1;
+    seq_last = last;
+
+    // A run that reaches the first line of the page proposes from that line.
+    page_end = {1'b0, last[41:6], 6'h3F};
+    first = {1'b0, seq_frontier} + 43'd1;
+    if (continued && {1'b0, entered} + 43'd1 == {1'b0, last[41:6], 6'h00}) first = {1'b0, entered} + 43'd1;
+    bound = {1'b0, last} + 43'(depth);
+    if (first + 43'd3 < bound) bound = first + 43'd3;
+    if (page_end < bound) bound = page_end;
+    if (first > bound) return;
+    for (bit [42:0] line = first; line <= bound; line++) begin
       cand_t proposal;
       proposal = '0;
-      proposal.line = seq_frontier + line_t'(i);
-      proposal.distance = 4'(span + longint'(i) - 1);
+      proposal.line = line[41:0];
+      proposal.distance = {1'b0, 3'(line[41:0] - last - 1)};
       proposals.push_back(proposal);
     end
-    seq_frontier = seq_frontier + line_t'(count);
+    seq_frontier = bound[41:0];
   endfunction
 
   // FETCH ACCEPTANCE
@@ -748,12 +766,14 @@
   endfunction
 
   // The lowest refused line moves the frontier back after this edge's lookups, if the run
-  // that held it before them is still going.
+  // that held it before them is still going. It never falls below this edge's last lookup, so a
+  // refused line that the lookups reached is given up.
   function void take_refusal(bit run_valid, line_t run_start, line_t run_frontier);
     if (!refusal_valid) return;
     refusal_valid = 0;
     if (run_valid && !seq_new_run && run_start <= refusal_line && refusal_line <= run_frontier) begin
       seq_frontier = refusal_line - 1;
+      if (seq_looked && seq_last > seq_frontier) seq_frontier = seq_last;
       if (trace) $display("trace %0d: frontier back to %h", now, seq_frontier);
     end
   endfunction
@@ -775,6 +795,13 @@
 
   // EXPLANATION OF A PRESENTED REQUEST
 
+  // Lines L + 1 to L + 8 of the lookup's page, and L - 1 and L where a run enters the page.
+  function bit sequential_reach(line_t lookup, line_t line);
+    if (line[41:6] != lookup[41:6]) return 0;
+    if (line > lookup) return line - lookup <= 8;
+    return lookup - line <= 1 && line[5:0] <= 6'd1;
+  endfunction
+
   function void explain(line_t line, longint first_edge);
     int best;
     bit best_table;
@@ -792,8 +819,8 @@
       by_seq = 0;
       by_table = 0;
       if (groups[i].seq_on) begin
-        if (line - groups[i].line0 >= 1 && line - groups[i].line0 <= 8) by_seq = 1;
-        if (line - groups[i].line1 >= 1 && line - groups[i].line1 <= 8) by_seq = 1;
+        if (sequential_reach(groups[i].line0, line)) by_seq = 1;
+        if (sequential_reach(groups[i].line1, line)) by_seq = 1;
       end
       if (groups[i].table_on && groups[i].at + 1 > clear_end() - 8) begin
         if (target_possible(groups[i].line0, line, groups[i].at, groups[i].threshold_min)) by_table = 1;
@@ -807,7 +834,7 @@
       any_seq |= by_seq;
     end
     if (best < 0) begin
-      fail($sformatf("request for line %h first presented at edge %0d: expected a table target or a sequential line L+1..L+8 of a block accepted at or before edge %0d and not older than the allocation order allows, seen none", line, first_edge, first_edge - REQUEST_EDGES));
+      fail($sformatf("request for line %h first presented at edge %0d: expected a table target or a sequential line L+1..L+8 in the page of a block accepted at or before edge %0d and not older than the allocation order allows, seen none", line, first_edge, first_edge - REQUEST_EDGES));
       cur_source_known = 0;
       cur_cand = '0;
       cur_cand.line = line;
@@ -1119,6 +1146,7 @@
     run_start = seq_start;
     run_frontier = seq_frontier;
     seq_new_run = 0;
+    seq_looked = 0;
     accept_blocks(s.fb_valid & {2{s.fb_ready}}, s.fb_line0, s.fb_line1);
     take_refusal(run_valid, run_start, run_frontier);
     if (!ports_ignored(now) && enable_any()[2]) begin
