// Candidate registers, recently-allocated filter and admission of up to four lines a cycle.
module ipf_filter
  import ipf_pkg::*;
#(
  parameter int FILTER_ENTRIES = 24
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  candidate_t [CANDIDATES-1:0] candidate_next,
  // room[k]: N + k < 32; sequential_room[k]: N + k < SEQ_LIMIT, with N the unissued count
  input  logic [CANDIDATES-1:0] room,
  input  logic [CANDIDATES-1:0] sequential_room,
  // last cycle's allocations, written into the ring and the queue at this edge
  output candidate_t [CANDIDATES-1:0] pending,      // valid: allocated
  output logic [CANDIDATES-1:0] pending_allocated,
  output logic [CANDIDATES-1:0][CANDIDATES-1:0] pending_select  // [j][c]: slot j is pending[c]
);

  localparam int WRAP_SHIFT = FILTER_ENTRIES % CANDIDATES;

  candidate_t [CANDIDATES-1:0] candidate;
  logic [CANDIDATES-1:0] pending_rank [CANDIDATES];  // one-hot, pending lines before each one
  logic [FILTER_ENTRIES-1:0] write_pointer; // one-hot, ring entry of pending slot 0
  logic [FILTER_ENTRIES-1:0] pointer;       // one-hot, ring entry of the next pending slot 0
  logic [FILTER_ENTRIES-1:0] overwrite;     // entries that the pending lines replace at this edge
  logic [FILTER_ENTRIES-1:0] wrapped;       // entry is reached across the end of the ring
  logic [CANDIDATES-1:0] write_lane;        // one-hot, write pointer modulo 4
  logic [CANDIDATES-1:0][CANDIDATES-1:0] lane_select;       // [l][c]: lane l carries pending[c]
  logic [CANDIDATES-1:0][CANDIDATES-1:0] wrap_lane_select;
  line_t [CANDIDATES-1:0] lane_line;
  line_t [CANDIDATES-1:0] wrap_lane_line;
  logic [FILTER_ENTRIES-1:0] entry_valid;
  logic [FILTER_ENTRIES-1:0] entry_live;    // valid and not overwritten at this edge
  line_t entry_line [FILTER_ENTRIES];
  logic [CANDIDATES-1:0] hit;
  logic [CANDIDATES-1:0] duplicate;
  logic [CANDIDATES-1:0] keep;              // valid, not in the filter, not a duplicate
  logic [CANDIDATES-1:0] rank [CANDIDATES];
  logic [CANDIDATES-1:0] admitted;
  logic [CANDIDATES-1:0] allocated;         // allocated[j]: at least j + 1 lines allocated

  // CANDIDATE REGISTERS
  for (genvar c = 0; c < CANDIDATES; c++) begin : g_candidate
    always_ff @(posedge clk) begin
      candidate[c] <= candidate_next[c];
      if (rst) begin
        candidate[c].valid <= 1'b0;
      end
    end
  end

  // PENDING ALLOCATIONS
  // L4 ends here. The candidates are copied whole with their allocated bits and
  // count, and the ring and the queue are written from these registers one edge later.
  always_ff @(posedge clk) begin
    for (int c = 0; c < CANDIDATES; c++) begin
      pending[c] <= candidate[c];
      pending[c].valid <= admitted[c];
    end
    pending_allocated <= allocated;
    write_pointer <= pointer;
    if (rst) begin
      for (int c = 0; c < CANDIDATES; c++) begin
        pending[c].valid <= 1'b0;
      end
      pending_allocated <= '0;
      write_pointer <= FILTER_ENTRIES'(1);
    end
  end

  // slot j carries the j-th allocated line
  always_comb begin
    pending_rank[0] = CANDIDATES'(1);
    for (int c = 1; c < CANDIDATES; c++) begin
      pending_rank[c] = pending[c-1].valid ? pending_rank[c-1] << 1 : pending_rank[c-1];
    end
    for (int j = 0; j < CANDIDATES; j++) begin
      for (int c = 0; c < CANDIDATES; c++) begin
        pending_select[j][c] = pending[c].valid & pending_rank[c][j];
      end
    end
  end

  // RING WRITE
  always_comb begin
    for (int e = 0; e < FILTER_ENTRIES; e++) begin
      overwrite[e] = 1'b0;
      for (int j = 0; j < CANDIDATES; j++) begin
        overwrite[e] = overwrite[e] | (write_pointer[(e - j + FILTER_ENTRIES) % FILTER_ENTRIES] & pending_allocated[j]);
      end
    end
  end

  // Entry e takes its line from lane e mod 4, so each entry needs no slot select
  // of its own. The first three entries use a second rotation when the ring size
  // is not a multiple of four and the pending lines wrap around its end.
  always_comb begin
    write_lane = '0;
    for (int e = 0; e < FILTER_ENTRIES; e++) begin
      write_lane[e % CANDIDATES] = write_lane[e % CANDIDATES] | write_pointer[e];
      wrapped[e] = 1'b0;
      for (int j = e + 1; j < CANDIDATES; j++) begin
        wrapped[e] = wrapped[e] | write_pointer[e - j + FILTER_ENTRIES];
      end
    end
    for (int l = 0; l < CANDIDATES; l++) begin
      for (int c = 0; c < CANDIDATES; c++) begin
        lane_select[l][c] = 1'b0;
        wrap_lane_select[l][c] = 1'b0;
        for (int k = 0; k < CANDIDATES; k++) begin
          lane_select[l][c] = lane_select[l][c]
                            | (write_lane[k] & pending_select[(l - k + CANDIDATES) % CANDIDATES][c]);
          wrap_lane_select[l][c] = wrap_lane_select[l][c]
                                 | (write_lane[k] & pending_select[(l - k + WRAP_SHIFT + CANDIDATES) % CANDIDATES][c]);
        end
      end
    end
    for (int l = 0; l < CANDIDATES; l++) begin
      lane_line[l] = '0;
      wrap_lane_line[l] = '0;
      for (int c = 0; c < CANDIDATES; c++) begin
        lane_line[l] = lane_line[l] | ({LINE_BITS{lane_select[l][c]}} & pending[c].line);
        wrap_lane_line[l] = wrap_lane_line[l] | ({LINE_BITS{wrap_lane_select[l][c]}} & pending[c].line);
      end
    end
  end

  // FILTER ENTRIES
  // Each entry has its own clock gate, opened only at the edge that writes it.
  for (genvar e = 0; e < FILTER_ENTRIES; e++) begin : g_entry
    logic entry_clock;
    logic valid;
    line_t line;

    ipf_clock_gate u_clock_gate (
      .clk(clk),
      .enable(overwrite[e] | rst),
      .scan_en(scan_en),
      .gclk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      line <= wrapped[e] ? wrap_lane_line[e % CANDIDATES] : lane_line[e % CANDIDATES];
      valid <= 1'b1;
      if (rst) begin
        valid <= 1'b0;
      end
    end

    assign entry_line[e] = line;
    assign entry_valid[e] = valid;
  end

  assign entry_live = entry_valid & ~overwrite;

  // FILTER COMPARE
  // The pending lines are not in the ring yet, so they are compared as well.
  always_comb begin
    for (int c = 0; c < CANDIDATES; c++) begin
      hit[c] = 1'b0;
      for (int e = 0; e < FILTER_ENTRIES; e++) begin
        hit[c] = hit[c] | (entry_live[e] && entry_line[e] == candidate[c].line);
      end
      for (int p = 0; p < CANDIDATES; p++) begin
        hit[c] = hit[c] | (pending[p].valid && pending[p].line == candidate[c].line);
      end
    end
  end

  // DUPLICATE CHECK
  always_comb begin
    for (int c = 0; c < CANDIDATES; c++) begin
      duplicate[c] = 1'b0;
      for (int b = 0; b < c; b++) begin
        duplicate[c] = duplicate[c] | (candidate[b].valid && candidate[b].line == candidate[c].line);
      end
    end
  end

  // ADMISSION
  // rank[c] is one-hot: rank[c][p] when p kept candidates come before c. A kept
  // candidate is allocated when it fits with that many before it. Counting kept
  // rather than allocated candidates gives the same result, because table targets
  // come before sequential lines and the room only shrinks along the slots, so
  // once one kept candidate fails every later one fails too.
  always_comb begin
    for (int c = 0; c < CANDIDATES; c++) begin
      keep[c] = candidate[c].valid & ~hit[c] & ~duplicate[c];
    end
    rank[0] = CANDIDATES'(1);
    for (int c = 1; c < CANDIDATES; c++) begin
      rank[c] = keep[c-1] ? rank[c-1] << 1 : rank[c-1];
    end
    for (int c = 0; c < CANDIDATES; c++) begin
      admitted[c] = keep[c] & |(rank[c] & room & (sequential_room | {CANDIDATES{candidate[c].from_table}}));
    end
    for (int j = 0; j < CANDIDATES; j++) begin
      allocated[j] = 1'b0;
      for (int c = j; c < CANDIDATES; c++) begin
        allocated[j] = allocated[j] | (admitted[c] & rank[c][j]);
      end
    end
  end

  // RING POINTER
  // The pointer follows the pending count, which is registered, and not this
  // cycle's allocations.
  always_comb begin
    pointer = write_pointer;
    for (int k = 1; k <= CANDIDATES; k++) begin
      if (pending_allocated == CANDIDATES'((1 << k) - 1)) begin
        for (int e = 0; e < FILTER_ENTRIES; e++) begin
          pointer[e] = write_pointer[(e - k + FILTER_ENTRIES) % FILTER_ENTRIES];
        end
      end
    end
  end

endmodule
