// Fetch port, lookup queue, per-bank pick and recent-lookup buffer.
module ipf_lookup
  import ipf_pkg::*;
(
  input  logic clk,
  input  logic rst,
  // fetch port, lines only
  input  logic [1:0] fb_valid,
  input  line_t fb_line_0,
  input  line_t fb_line_1,
  output logic fb_ready,
  // blocks accepted at the last edge, first block in index 0
  output logic [1:0] fetch_valid,
  output line_t [1:0] fetch_line,
  // picks to the banks, lines without their bank bits
  output logic [BANKS-1:0] lookup_valid,
  output logic [BANKS-1:0][LINE_BITS-3:0] lookup_line,
  // bank result registers
  input  logic [BANKS-1:0] result_valid,
  input  line_t [BANKS-1:0] result_line,
  input  logic [BANKS-1:0] result_hit,
  input  line_t [BANKS-1:0] result_target,
  input  logic [BANKS-1:0][1:0] result_way,
  input  logic [BANKS-1:0] result_useful,
  input  logic [BANKS-1:0] result_trained,
  // buffer answers, in step with the bank result registers
  output logic [1:0] answer_hit,
  output line_t [1:0] answer_target,
  output logic [1:0][9:0] answer_set,       // line[9:0]: row and bank
  output logic [1:0][1:0] answer_way,
  output logic [1:0] answer_useful,
  // bank arbitration with the training unit
  input  logic train_request,
  input  logic train_urgent,
  input  logic train_write,
  input  logic [1:0] train_bank,
  input  logic [ROW_BITS-1:0] train_row,
  output logic train_grant,
  input  logic [1:0] threshold
);

  localparam int SLOTS = 6;
  localparam int RECENT = 4;
  localparam int PAIRS = SLOTS * (SLOTS - 1) / 2;

  // queue slots
  logic ready;
  logic [SLOTS-1:0] valid;
  line_t line [SLOTS];
  logic [PAIRS-1:0] order;                  // order[pair(e, f)], f < e: slot f is older than slot e
  logic [SLOTS-1:0][RECENT-1:0] match;      // slot line equals a valid buffer line
  logic [SLOTS-1:0] older [SLOTS];
  logic same_line;
  logic [1:0] take;
  logic [SLOTS-1:0] free_first;              // lowest free slot, one-hot
  logic [SLOTS-1:0] free_second;             // next free slot, one-hot
  logic [SLOTS-1:0] free_first_next;
  logic [SLOTS-1:0] free_second_next;
  logic [SLOTS-1:0] load;
  logic [SLOTS-1:0] load_second;
  logic [SLOTS-1:0] valid_next;
  logic [SLOTS-1:0] occupied_next;           // valid_next with a merged lane 1 counted
  line_t line_next [SLOTS];
  logic ready_next;

  // picks
  logic [SLOTS-1:0] buffered;
  logic [BANKS-1:0][SLOTS-1:0] bank_request;
  logic [BANKS-1:0][SLOTS-1:0] bank_pick;
  logic [BANKS-1:0] bank_wanted;
  logic [BANKS-1:0] bank_go;
  logic [1:0][SLOTS-1:0] answer_pick;
  logic [SLOTS-1:0] answer_rest;
  logic [SLOTS-1:0] leave;

  // recent-lookup buffer
  logic [RECENT-1:0] recent_valid;
  line_t recent_line [RECENT];
  logic [RECENT-1:0] recent_hit;
  line_t recent_target [RECENT];
  logic [1:0] recent_way [RECENT];
  logic [RECENT-1:0] recent_useful;
  logic [1:0] recent_pointer;
  logic [1:0] threshold_last;
  logic flush;
  logic write_now;
  logic [BANKS-1:0] insert;
  logic [1:0] insert_slot [BANKS];
  logic [1:0] insert_count;                 // modulo the buffer size
  logic [RECENT-1:0][BANKS-1:0] recent_load;
  logic [RECENT-1:0] recent_valid_next;
  line_t recent_line_next [RECENT];
  logic [1:0][SLOTS-1:0] fresh;             // slots written at the last edge, by lane
  line_t [1:0] fresh_line;
  logic [1:0][RECENT-1:0] fresh_match;
  logic [SLOTS-1:0][BANKS-1:0] slot_result_match;
  logic [SLOTS-1:0][RECENT-1:0] match_next;

  // answers
  logic [1:0][RECENT-1:0] answer_entry;
  logic [1:0] pick_hit;
  line_t [1:0] pick_target;
  logic [1:0][9:0] pick_set;
  logic [1:0][1:0] pick_way;
  logic [1:0] pick_useful;
  logic [1:0] early_hit;
  line_t [1:0] early_target;
  logic [1:0][9:0] early_set;
  logic [1:0][1:0] early_way;
  logic [1:0] early_useful;

  function automatic int pair(input int e, input int f);
    return e * (e - 1) / 2 + f;
  endfunction

  // FETCH PORT
  assign fb_ready = ready & ~rst;
  assign same_line = fb_line_0 == fb_line_1;
  assign take[0] = ready & fb_valid[0];
  assign take[1] = ready & fb_valid[1] & ~(fb_valid[0] & same_line);

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= '0;
    end else begin
      fetch_valid[0] <= |take;
      fetch_valid[1] <= &take;
    end
  end

  always_ff @(posedge clk) begin
    fetch_line[0] <= fb_valid[0] ? fb_line_0 : fb_line_1;
    fetch_line[1] <= fb_line_1;
  end

  // QUEUE WRITE
  // Lane 0 goes to the lowest free slot and lane 1 to the next, whether valid or not, so the
  // slot data depends on registered state only. fb_ready guarantees two free slots. The free
  // slots and fb_ready count a merged lane 1 as occupied for a cycle, which keeps the port's
  // line compare out of that path.
  assign load = {SLOTS{ready}} & free_first;
  assign load_second = {SLOTS{ready}} & free_second;

  always_comb begin
    logic [2:0] free_before;
    free_before = '0;
    for (int e = 0; e < SLOTS; e++) begin
      free_first_next[e] = ~occupied_next[e] & (free_before == 3'd0);
      free_second_next[e] = ~occupied_next[e] & (free_before == 3'd1);
      free_before = free_before + {2'd0, ~occupied_next[e]};
    end
  end

  always_comb begin
    for (int e = 0; e < SLOTS; e++) begin
      if (load[e]) begin
        line_next[e] = fb_line_0;
      end else if (load_second[e]) begin
        line_next[e] = fb_line_1;
      end else begin
        line_next[e] = line[e];
      end
      valid_next[e] = (valid[e] & ~leave[e]) | (load[e] & take[0]) | (load_second[e] & take[1]);
      occupied_next[e] = (valid[e] & ~leave[e])
                       | (load[e] & fb_valid[0])
                       | (load_second[e] & fb_valid[1]);
    end
  end

  // ready when at least two slots are free after this edge
  assign ready_next = |free_second_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b1;
      valid <= '0;
      free_first <= SLOTS'(1);
      free_second <= SLOTS'(2);
    end else begin
      ready <= ready_next;
      valid <= valid_next;
      free_first <= free_first_next;
      free_second <= free_second_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < SLOTS; e++) begin
      line[e] <= line_next[e];
    end
  end

  // AGE ORDER
  // A loaded slot is younger than every slot not loaded, and lane 1 is younger than lane 0.
  always_ff @(posedge clk) begin
    for (int e = 1; e < SLOTS; e++) begin
      for (int f = 0; f < e; f++) begin
        if (load[e] | load_second[e]) begin
          order[pair(e, f)] <= ~load_second[f];
        end else if (load[f] | load_second[f]) begin
          order[pair(e, f)] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int e = 0; e < SLOTS; e++) begin
      for (int f = 0; f < SLOTS; f++) begin
        if (f < e) begin
          older[e][f] = order[pair(e, f)];
        end else if (f > e) begin
          older[e][f] = ~order[pair(f, e)];
        end else begin
          older[e][f] = 1'b0;
        end
      end
    end
  end

  // PICK
  // Slots that match the buffer leave through it, the oldest two a cycle. Every bank takes
  // its oldest other slot unless a training operation has waited too long for it.
  always_comb begin
    for (int e = 0; e < SLOTS; e++) begin
      buffered[e] = valid[e] & |match[e];
    end

    for (int b = 0; b < BANKS; b++) begin
      for (int e = 0; e < SLOTS; e++) begin
        bank_request[b][e] = valid[e] & ~buffered[e] & (line[e][1:0] == b[1:0]);
      end
      for (int e = 0; e < SLOTS; e++) begin
        bank_pick[b][e] = bank_request[b][e] & ~|(bank_request[b] & older[e]);
      end
      bank_wanted[b] = |bank_request[b];
      bank_go[b] = bank_wanted[b] & ~(train_request & train_urgent & (train_bank == b[1:0]));
    end

    for (int e = 0; e < SLOTS; e++) begin
      answer_pick[0][e] = buffered[e] & ~|(buffered & older[e]);
    end
    answer_rest = buffered & ~answer_pick[0];
    for (int e = 0; e < SLOTS; e++) begin
      answer_pick[1][e] = answer_rest[e] & ~|(answer_rest & older[e]);
    end

    leave = answer_pick[0] | answer_pick[1];
    for (int b = 0; b < BANKS; b++) begin
      leave = leave | (bank_pick[b] & {SLOTS{bank_go[b]}});
    end
  end

  // Training takes its bank in any cycle in which no lookup wants it, and at once when urgent.
  assign train_grant = train_request & (train_urgent | ~bank_wanted[train_bank]);

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      lookup_valid[b] = bank_go[b];
      lookup_line[b] = '0;
      for (int e = 0; e < SLOTS; e++) begin
        lookup_line[b] = lookup_line[b]
                       | ({(LINE_BITS - 2){bank_pick[b][e]}} & line[e][LINE_BITS-1:2]);
      end
    end
  end

  // BUFFER ANSWERS
  // Entries that hold one line hold the same result, so several may be selected at once.
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      for (int j = 0; j < RECENT; j++) begin
        answer_entry[k][j] = 1'b0;
        for (int e = 0; e < SLOTS; e++) begin
          answer_entry[k][j] = answer_entry[k][j] | (answer_pick[k][e] & match[e][j]);
        end
      end

      pick_set[k] = '0;
      for (int e = 0; e < SLOTS; e++) begin
        pick_set[k] = pick_set[k] | ({10{answer_pick[k][e]}} & line[e][9:0]);
      end

      pick_hit[k] = 1'b0;
      pick_target[k] = '0;
      pick_way[k] = '0;
      pick_useful[k] = 1'b0;
      for (int j = 0; j < RECENT; j++) begin
        pick_hit[k] = pick_hit[k] | (answer_entry[k][j] & recent_hit[j]);
        pick_target[k] = pick_target[k] | ({LINE_BITS{answer_entry[k][j]}} & recent_target[j]);
        pick_way[k] = pick_way[k] | ({2{answer_entry[k][j]}} & recent_way[j]);
        pick_useful[k] = pick_useful[k] | (answer_entry[k][j] & recent_useful[j]);
      end
    end
  end

  // Answers take a second register so that they meet the bank results of the same edge.
  always_ff @(posedge clk) begin
    if (rst) begin
      early_hit <= '0;
      answer_hit <= '0;
    end else begin
      early_hit <= pick_hit;
      answer_hit <= early_hit;
    end
  end

  always_ff @(posedge clk) begin
    early_target <= pick_target;
    early_set <= pick_set;
    early_way <= pick_way;
    early_useful <= pick_useful;
    answer_target <= early_target;
    answer_set <= early_set;
    answer_way <= early_way;
    answer_useful <= early_useful;
  end

  // BUFFER UPDATE
  // A training write removes its set's lines. While a write waits for its bank, and while an
  // operation is urgent, a result of its set stays out of the buffer, since it may hold the
  // entry from before the write. The set has not changed since the operation's read, so the
  // bank's registered compare holds. A new threshold empties the buffer, since every stored
  // hit was decided with the old one.
  assign flush = threshold != threshold_last;
  assign write_now = train_grant & train_write;

  always_comb begin
    logic [1:0] rank;
    rank = '0;
    for (int b = 0; b < BANKS; b++) begin
      insert[b] = result_valid[b] & ~flush & ~((train_urgent | train_write) & result_trained[b]);
      insert_slot[b] = recent_pointer + rank;
      rank = rank + {1'b0, insert[b]};
    end
    insert_count = rank;

    for (int j = 0; j < RECENT; j++) begin
      for (int b = 0; b < BANKS; b++) begin
        recent_load[j][b] = insert[b] & (insert_slot[b] == j[1:0]);
      end
      recent_line_next[j] = recent_line[j];
      for (int b = 0; b < BANKS; b++) begin
        if (recent_load[j][b]) begin
          recent_line_next[j] = result_line[b];
        end
      end
      recent_valid_next[j] = (recent_valid[j]
                              & ~flush
                              & ~(write_now & (recent_line[j][9:0] == {train_row, train_bank})))
                           | |recent_load[j];
    end

    // Match bits come from compares of registered lines only, and the insert logic just
    // selects among them. A slot keeps its bit for an entry that is not rewritten. A slot
    // written at this edge gets its bits one cycle later, so in its first cycle it can only
    // take its bank, which it does at once when no older slot wants that bank.
    for (int k = 0; k < 2; k++) begin
      fresh_line[k] = '0;
      for (int e = 0; e < SLOTS; e++) begin
        fresh_line[k] = fresh_line[k] | ({LINE_BITS{fresh[k][e]}} & line[e]);
      end
      for (int j = 0; j < RECENT; j++) begin
        fresh_match[k][j] = fresh_line[k] == recent_line[j];
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      for (int e = 0; e < SLOTS; e++) begin
        slot_result_match[e][b] = line[e] == result_line[b];
      end
    end

    for (int e = 0; e < SLOTS; e++) begin
      for (int j = 0; j < RECENT; j++) begin
        if (load[e] | load_second[e]) begin
          match_next[e][j] = 1'b0;
        end else if (|recent_load[j]) begin
          match_next[e][j] = |(recent_load[j] & slot_result_match[e]);
        end else if (fresh[0][e]) begin
          match_next[e][j] = recent_valid_next[j] & fresh_match[0][j];
        end else if (fresh[1][e]) begin
          match_next[e][j] = recent_valid_next[j] & fresh_match[1][j];
        end else begin
          match_next[e][j] = recent_valid_next[j] & match[e][j];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      recent_valid <= '0;
      recent_pointer <= '0;
      match <= '0;
      fresh <= '0;
    end else begin
      recent_valid <= recent_valid_next;
      recent_pointer <= recent_pointer + insert_count;
      match <= match_next;
      fresh[0] <= load;
      fresh[1] <= load_second;
    end
  end

  always_ff @(posedge clk) begin
    threshold_last <= threshold;
    for (int j = 0; j < RECENT; j++) begin
      recent_line[j] <= recent_line_next[j];
      for (int b = 0; b < BANKS; b++) begin
        if (recent_load[j][b]) begin
          recent_hit[j] <= result_hit[b];
          recent_target[j] <= result_target[b];
          recent_way[j] <= result_way[b];
          recent_useful[j] <= result_useful[b];
        end
      end
    end
  end

endmodule
