// In-order ring of unissued lines with four allocations and one issue a cycle, and the tag vector.
module ipf_prefetch_queue
  import ipf_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic [5:0] seq_limit_next,        // SEQ_LIMIT from the next edge on
  input  logic clear_active,
  // admission in this cycle
  output logic [CANDIDATES-1:0] room,
  output logic [CANDIDATES-1:0] sequential_room,
  // last cycle's allocations, written at this edge
  input  candidate_t [CANDIDATES-1:0] pending,
  input  logic [CANDIDATES-1:0] pending_allocated,
  input  logic [CANDIDATES-1:0][CANDIDATES-1:0] pending_select,
  // issue into the output buffer
  output candidate_t head,                  // valid when the output buffer may load it
  output logic [TAG_BITS-1:0] free_tag,
  input  logic issue,
  // handshake at the previous edge, and the completion sampled then
  input  logic accepted_valid,
  input  logic [TAG_BITS-1:0] accepted_tag,
  input  logic completion_valid,
  input  logic [TAG_BITS-1:0] completion_tag
);

  localparam int INDEX_BITS = $clog2(QUEUE_ENTRIES);
  localparam int COUNT_BITS = $clog2(QUEUE_ENTRIES + 1);

  typedef struct packed {
    line_t line;
    logic from_table;
    logic [2:0] distance;
    location_t location;
    logic useful;
  } entry_t;

  // The valid bit of a candidate is not stored.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic entry_t to_entry(candidate_t value);
    to_entry.line = value.line;
    to_entry.from_table = value.from_table;
    to_entry.distance = value.distance;
    to_entry.location = value.location;
    to_entry.useful = value.useful;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  entry_t entry [QUEUE_ENTRIES];
  entry_t head_entry;
  logic [INDEX_BITS-1:0] head_index;
  logic [QUEUE_ENTRIES-1:0] tail;           // one-hot, entry of pending slot 0
  logic [QUEUE_ENTRIES-1:0] tail_next;
  logic [QUEUE_ENTRIES-1:0] write;          // entries written at this edge
  logic [CANDIDATES-1:0] tail_lane;         // one-hot, tail modulo 4
  logic [CANDIDATES-1:0][CANDIDATES-1:0] lane_select;  // [l][c]: lane l carries pending[c]
  entry_t [CANDIDATES-1:0] lane;
  logic [COUNT_BITS-1:0] stored;            // unissued lines in the ring
  logic [COUNT_BITS-1:0] pending_count;
  logic [COUNT_BITS-1:0] queued;            // unissued lines, pending ones included: N
  logic [2*CANDIDATES-1:0] space;           // [s]: stored + s < 32
  logic [2*CANDIDATES-1:0] sequential_space;  // [s]: stored + s < SEQ_LIMIT
  logic [2*CANDIDATES:0] fits;              // [s]: N + s <= 32
  logic [2*CANDIDATES:0] sequential_fits;   // [s]: N + s <= next SEQ_LIMIT
  logic [TAGS-1:0] taken;                   // loaded into the output buffer and not yet completed
  logic [TAGS-1:0] outstanding;

  // ROOM
  // N + k is stored + k plus the pending count, so each room bit picks one of the
  // registered space bits by the pending allocations, which are a thermometer code.
  // The accept logic then waits for no adder.
  always_comb begin
    for (int k = 0; k < CANDIDATES; k++) begin
      room[k] = space[k];
      sequential_room[k] = sequential_space[k];
      for (int j = 0; j < CANDIDATES; j++) begin
        room[k] = room[k] & (~pending_allocated[j] | space[k+j+1]);
        sequential_room[k] = sequential_room[k] & (~pending_allocated[j] | sequential_space[k+j+1]);
      end
    end
  end

  // ENTRY WRITE
  // The pending slots go to the tail in order. Entry e takes lane e mod 4, and the
  // lane selects come from the registered tail and pending state only.
  always_comb begin
    tail_lane = '0;
    for (int e = 0; e < QUEUE_ENTRIES; e++) begin
      tail_lane[e % CANDIDATES] = tail_lane[e % CANDIDATES] | tail[e];
      write[e] = 1'b0;
      for (int j = 0; j < CANDIDATES; j++) begin
        write[e] = write[e] | (tail[(e - j + QUEUE_ENTRIES) % QUEUE_ENTRIES] & pending_allocated[j]);
      end
    end
    for (int l = 0; l < CANDIDATES; l++) begin
      lane[l] = '0;
      for (int c = 0; c < CANDIDATES; c++) begin
        lane_select[l][c] = 1'b0;
        for (int k = 0; k < CANDIDATES; k++) begin
          lane_select[l][c] = lane_select[l][c]
                            | (tail_lane[k] & pending_select[(l - k + CANDIDATES) % CANDIDATES][c]);
        end
        lane[l] = lane[l] | ({$bits(entry_t){lane_select[l][c]}} & to_entry(pending[c]));
      end
    end
  end

  // Each entry has its own clock gate, opened only at the edge that writes it.
  for (genvar e = 0; e < QUEUE_ENTRIES; e++) begin : g_entry
    logic entry_clock;
    entry_t value;

    ipf_clock_gate u_clock_gate (
      .clk(clk),
      .enable(write[e] | rst),
      .scan_en(scan_en),
      .gclk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      value <= lane[e % CANDIDATES];
    end

    assign entry[e] = value;
  end

  // RING CONTROL
  always_comb begin
    tail_next = tail;
    for (int k = 1; k <= CANDIDATES; k++) begin
      if (pending_allocated == CANDIDATES'((1 << k) - 1)) begin
        for (int e = 0; e < QUEUE_ENTRIES; e++) begin
          tail_next[e] = tail[(e - k + QUEUE_ENTRIES) % QUEUE_ENTRIES];
        end
      end
    end
  end

  // COUNT
  // The pending lines join the ring at this edge and the head may leave it. The
  // space bits for the next cycle are prepared for both cases, and the issue
  // only selects between them.
  always_comb begin
    pending_count = '0;
    for (int j = 0; j < CANDIDATES; j++) begin
      pending_count = pending_count + COUNT_BITS'(pending_allocated[j]);
    end
    queued = stored + pending_count;
    for (int s = 0; s <= 2 * CANDIDATES; s++) begin
      fits[s] = {1'b0, queued} + 7'(s) <= 7'(QUEUE_ENTRIES);
      sequential_fits[s] = {1'b0, queued} + 7'(s) <= {1'b0, seq_limit_next};
    end
  end

  always_ff @(posedge clk) begin
    tail <= tail_next;
    stored <= queued - COUNT_BITS'(issue);
    for (int s = 0; s < 2 * CANDIDATES; s++) begin
      space[s] <= issue ? fits[s] : fits[s+1];
      sequential_space[s] <= issue ? sequential_fits[s] : sequential_fits[s+1];
    end
    head_index <= head_index + INDEX_BITS'(issue);
    if (rst) begin
      tail <= QUEUE_ENTRIES'(1);
      stored <= '0;
      space <= '1;
      sequential_space <= '0;            // no candidate is valid in the first cycle after reset
      head_index <= '0;
    end
  end

  // TAGS
  // A tag is taken from its load into the output buffer, and outstanding from
  // one edge after its handshake, so that l2_req_ready reaches neither vector.
  // Only a completion of an outstanding tag frees it. A completion sampled at the
  // handshake edge came before the handshake, so the mark wins over it.
  always_ff @(posedge clk) begin
    for (int t = 0; t < TAGS; t++) begin
      if (completion_valid && completion_tag == TAG_BITS'(t) && outstanding[t]) begin
        taken[t] <= 1'b0;
      end else if (issue && free_tag == TAG_BITS'(t)) begin
        taken[t] <= 1'b1;
      end
      if (accepted_valid && accepted_tag == TAG_BITS'(t)) begin
        outstanding[t] <= 1'b1;
      end else if (completion_valid && completion_tag == TAG_BITS'(t)) begin
        outstanding[t] <= 1'b0;
      end
    end
    if (rst) begin
      taken <= '0;
      outstanding <= '0;
    end
  end

  always_comb begin
    free_tag = '0;
    for (int t = TAGS - 1; t >= 0; t--) begin
      if (!taken[t]) begin
        free_tag = TAG_BITS'(t);
      end
    end
  end

  // HEAD
  assign head_entry = entry[head_index];

  always_comb begin
    head.valid = stored != '0 && taken != '1 && !clear_active;
    head.line = head_entry.line;
    head.from_table = head_entry.from_table;
    head.distance = head_entry.distance;
    head.location = head_entry.location;
    head.useful = head_entry.useful;
  end

endmodule
