--- a/rtl/ipf_sequential.sv
+++ b/rtl/ipf_sequential.sv
@@ -1,4 +1,4 @@
-// Sequential unit that follows runs of blocks and proposes the lines ahead of each run.
+// Sequential unit that follows runs of blocks and proposes the lines ahead of each run within its 4 KiB page.
 module ipf_sequential
   import ipf_pkg::*;
 (
@@ -51,10 +51,10 @@
   line_t run_start;                         // S
   line_t run_next;                          // F + 1
   logic [UPPER-1:0] run_upper_next;
-  logic first_cont;
-  logic first_keep;
-  logic second_cont;
-  logic second_keep;
+  (* keep *) logic first_cont;
+  (* keep *) logic first_keep;
+  (* keep *) logic second_cont;
+  (* keep *) logic second_keep;
   logic [3:0] first_gap;                    // F + 1 - A, exact when near
   logic [3:0] second_gap;
   logic first_near;                         // F + 1 - A below 16
@@ -62,14 +62,33 @@
   logic [2:0] first_count;
   logic [2:0] second_count;
   line_t start_next;
-  line_t base;
+  (* keep *) line_t base;
   logic [UPPER-1:0] base_upper_next;        // base[41:4] + 1
   logic [UPPER-1:0] first_upper_after;      // A[41:4] + 2
   logic [UPPER-1:0] second_upper_after;     // B[41:4] + 2
   logic [2:0] count;
-  logic [2:0] distance;
+  (* keep *) logic [2:0] distance;
   line_t frontier_next;
 
+  // page limit
+  // The base revision's next values are kept as nets, so that the logic ECO that carries this
+  // change into the base's routed database finds them there.
+  (* keep *) line_t run_next_base;          // F + 1 after the lookups and a refusal
+  (* keep *) logic [2:0] proposal_count_base;
+  line_t last_line;                         // L
+  logic [UPPER-1:0] last_upper_next;        // L[41:4] + 1
+  logic [6:0] page_room;                    // lines from base to the end of L's page
+  logic page_cut;                           // the count runs past the end of L's page
+  logic counting;
+  logic page_entered;                       // the lookups enter the page that starts at F + 1
+  logic entered_step;                       // L is F + 2, not F + 1
+  logic [4:0] entered_lines;
+  logic [2:0] entered_count;
+  line_t run_next_page;
+  logic [2:0] proposal_count_page;
+  line_t proposal_base_page;
+  logic [2:0] proposal_distance_page;
+
   // proposals
   line_t proposal_base;
   logic [2:0] proposal_count;
@@ -94,7 +113,8 @@
   line_t refusal_line;
   logic refusal_inside;                     // run valid and S <= R <= F
   logic run_kept;                           // no lookup of this cycle starts a new run
-  logic refusal_taken;
+  (* keep *) logic refusal_taken;
+  logic refusal_reached;                    // R <= L
 
   // x == y + 1 modulo 2^42 without a carry chain: x ^ y must be a run of low ones,
   // and y must hold ones below the top bit of that run and a zero at it
@@ -237,27 +257,101 @@
   assign refusal_taken = refusal_inside & run_kept;
 
   // While sequential prefetch is disabled the run is still followed and F still moves.
+  always_comb begin
+    run_next_base = run_next;
+    if (first_in) begin
+      run_next_base = frontier_next;
+    end
+    if (refusal_taken) begin
+      run_next_base = refusal_line;
+    end
+  end
+  assign counting = first_in & sequential_enable & ~rst;
+  assign proposal_count_base = counting ? count : 3'd0;
+
+  // PAGE LIMIT
+  // The base revision's result is cut at the end of L's page. The room and the cut are formed
+  // for every case of the run update beside it, from its own base, count and L, so that they
+  // wait only for the same select. There base - L is 1 to 16, so base lies in L's page exactly
+  // when its offset in the page is above L's. A frontier past the end lies in the next page,
+  // as the cut one does, so only its offset changes.
+  function automatic logic [6:0] room_after(input logic [5:0] base_offset, input logic [5:0] last_offset);
+    return base_offset > last_offset ? 7'd64 - {1'b0, base_offset} : 7'd0;
+  endfunction
+
+  always_comb begin
+    if (second_in && second_keep && first_keep) begin
+      page_room = room_after(run_next[5:0], second[5:0]);
+      page_cut = {4'd0, second_count} > page_room;
+    end else if (second_in && second_keep) begin
+      page_room = room_after(first[5:0] + 6'd1, second[5:0]);
+      page_cut = {4'd0, back_count} > page_room;
+    end else if (second_in) begin
+      page_room = {1'b0, ~second[5:0]};
+      page_cut = {4'd0, new_count} > page_room;
+    end else if (first_keep) begin
+      page_room = room_after(run_next[5:0], first[5:0]);
+      page_cut = {4'd0, first_count} > page_room;
+    end else begin
+      page_room = {1'b0, ~first[5:0]};
+      page_cut = {4'd0, new_count} > page_room;
+    end
+  end
+
+  assign last_line = second_in ? second : first;
+  assign last_upper_next = second_in ? second_next : first_next;
+
+  // A run whose lookups reach the first line of a page proposes from that line, F + 1, since
+  // the lookups run ahead of fetch. Only a lookup that moves F can be in that page, and then
+  // F + 1 is L or L - 1. The base rule has proposed from L + 1 up to five lines on.
+  assign page_entered = first_cont & ~|run_next[5:0] & (second_in ? second_cont & ~second_keep : ~first_keep);
+  assign entered_step = second_in & ~first_keep;
+  assign entered_lines = {1'b0, stage_depth} + 5'd1 + {4'd0, entered_step};
+  assign entered_count = entered_lines > 5'd4 ? 3'd4 : entered_lines[2:0];
+
+  // A refused line that the lookups have reached is given up, and F stays at L. Moving F
+  // behind L would end the run at the next lookup, and a run that ends just before a page
+  // boundary would never request the first lines of the next page.
+  assign refusal_reached = first_in & (refusal_line <= last_line);
+
+  always_comb begin
+    proposal_count_page = counting & page_cut ? page_room[2:0] : proposal_count_base;
+    proposal_base_page = base;
+    proposal_distance_page = distance;
+    if (page_entered) begin
+      proposal_count_page = counting ? entered_count : 3'd0;
+      proposal_base_page = {base[LINE_BITS-1:2], 2'b00};
+      proposal_distance_page = {2'b11, ~entered_step};
+    end
+
+    run_next_page = run_next_base;
+    if (first_in & ~refusal_taken & page_entered) begin
+      run_next_page = {run_next_base[LINE_BITS-1:3], entered_count};
+    end else if (first_in & ~refusal_taken & page_cut) begin
+      run_next_page = {run_next_base[LINE_BITS-1:6], page_room == 7'd0 ? base[5:0] : 6'd0};
+    end else if (refusal_taken & refusal_reached) begin
+      run_next_page = advance(last_line, last_upper_next, 3'd1);
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
       run_valid <= 1'b0;
       proposal_count <= '0;
     end else begin
       run_valid <= run_valid | first_in;
-      proposal_count <= first_in & sequential_enable ? count : 3'd0;
+      proposal_count <= proposal_count_page;
     end
   end
 
   always_ff @(posedge clk) begin
     if (first_in) begin
       run_start <= start_next;
-      run_next <= frontier_next;
-    end
-    if (refusal_taken) begin
-      run_next <= refusal_line;
     end
-    proposal_base <= base;
+    run_next <= run_next_page;
+    proposal_base <= proposal_base_page;
     proposal_upper_next <= base_upper_next;
-    proposal_first_distance <= distance;
+    proposal_first_distance <= proposal_distance_page;
   end
 
   // PROPOSALS
