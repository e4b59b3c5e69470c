// Sequential unit that follows runs of blocks and proposes the lines ahead of each run.
module ipf_sequential
  import ipf_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic [1:0] fetch_valid,
  input  line_t [1:0] fetch_line,
  input  logic [3:0] depth,
  input  logic sequential_enable,
  output logic [CANDIDATES-1:0] proposal_valid,
  output line_t [CANDIDATES-1:0] proposal_line,
  output logic [CANDIDATES-1:0][2:0] proposal_distance,
  // fate of the proposals at the candidate stage (L3)
  input  logic [CANDIDATES-1:0] sequential_slot,
  input  logic [CANDIDATES-1:0] proposal_dropped,
  // admission (L4) and its result, registered at the end of L4
  input  logic [CANDIDATES-1:0] room,
  input  logic [CANDIDATES-1:0] sequential_room,
  /* verilator lint_off UNUSEDSIGNAL */
  input  candidate_t [CANDIDATES-1:0] pending,  // only the lines and allocated bits are read
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [CANDIDATES-1:0] pending_allocated
);

  // Lines are split into a 4-bit offset and an upper part. Every step of the unit is
  // below 16 lines, so each sum needs only the upper part or the upper part plus one.
  localparam int UPPER = LINE_BITS - 4;

  // first stage, blocks A (first) and B (second) of one edge
  logic [UPPER-1:0] first_upper_next;
  logic [UPPER-1:0] second_upper_next;
  logic [3:0] back_gap;
  logic back_near;
  logic first_in;
  logic second_in;
  line_t first;
  line_t second;
  logic [UPPER-1:0] first_next;             // A[41:4] + 1
  logic [UPPER-1:0] second_next;            // B[41:4] + 1
  logic second_from_first;                  // A <= B
  logic second_to_first;                    // B <= A + 1, which is line 0 when A is the top line
  logic second_after_first;                 // B == A + 1
  logic [2:0] back_count;                   // lines A + 1 to B + D, for B behind A
  logic [2:0] back_distance;
  logic [2:0] new_count;                    // lines of a new run, min(D, 4)
  logic [3:0] stage_depth;

  // run state
  logic run_valid;
  line_t run_start;                         // S
  line_t run_next;                          // F + 1
  logic [UPPER-1:0] run_upper_next;
  logic first_cont;
  logic first_keep;
  logic second_cont;
  logic second_keep;
  logic [3:0] first_gap;                    // F + 1 - A, exact when near
  logic [3:0] second_gap;
  logic first_near;                         // F + 1 - A below 16
  logic second_near;
  logic [2:0] first_count;
  logic [2:0] second_count;
  line_t start_next;
  line_t base;
  logic [UPPER-1:0] base_upper_next;        // base[41:4] + 1
  logic [UPPER-1:0] first_upper_after;      // A[41:4] + 2
  logic [UPPER-1:0] second_upper_after;     // B[41:4] + 2
  logic [2:0] count;
  logic [2:0] distance;
  line_t frontier_next;

  // proposals
  line_t proposal_base;
  logic [2:0] proposal_count;
  logic [2:0] proposal_first_distance;
  logic [UPPER-1:0] proposal_upper_next;

  // refusals
  logic [CANDIDATES-1:0] candidate_sequential;  // candidate registers that hold sequential lines
  logic [CANDIDATES-1:0] pending_sequential;  // the same slots, beside the pending registers
  line_t dropped_first;                     // the lowest proposal without a slot
  logic dropped_valid;                      // a proposal found no slot
  line_t dropped_line;
  logic pending_dropped_valid;
  line_t pending_dropped_line;
  logic [CANDIDATES-1:0] admission_open;    // [k]: a sequential line fitted after k allocations
  logic admission_shut;                     // no sequential line fitted after the allocations made
  logic [CANDIDATES-1:0] above_allocated;   // [s]: no slot from s up was allocated
  logic [CANDIDATES-1:0] refused_slot;
  logic refusal_next_valid;
  line_t refusal_next_line;
  logic refusal_valid;                      // R, for the run update of this cycle
  line_t refusal_line;
  logic refusal_inside;                     // run valid and S <= R <= F
  logic run_kept;                           // no lookup of this cycle starts a new run
  logic refusal_taken;

  // x == y + 1 modulo 2^42 without a carry chain: x ^ y must be a run of low ones,
  // and y must hold ones below the top bit of that run and a zero at it
  function automatic logic successor(input line_t x, input line_t y);
    line_t differ;
    logic result;
    differ = x ^ y;
    result = differ[0];
    for (int i = 1; i < LINE_BITS; i++) begin
      result = result & (~differ[i] | differ[i-1]);
    end
    for (int i = 0; i < LINE_BITS - 1; i++) begin
      result = result & ((y[i] & differ[i]) == differ[i+1]);
    end
    return result;
  endfunction

  function automatic line_t advance(input line_t line, input logic [UPPER-1:0] upper_next,
                                    input logic [2:0] step);
    logic [4:0] offset;
    offset = {1'b0, line[3:0]} + {2'd0, step};
    return {offset[4] ? upper_next : line[LINE_BITS-1:4], offset[3:0]};
  endfunction

  // number of lines from L + gap up to L + D, at most four
  function automatic logic [2:0] ahead(input logic near, input logic [4:0] gap,
                                       input logic [3:0] limit);
    logic [4:0] lines;
    lines = {1'b0, limit} - gap + 5'd1;
    if (!near || gap > {1'b0, limit}) begin
      return 3'd0;
    end else if (lines > 5'd4) begin
      return 3'd4;
    end else begin
      return lines[2:0];
    end
  endfunction

  // FIRST STAGE
  assign first_upper_next = fetch_line[0][LINE_BITS-1:4] + 1'b1;
  assign second_upper_next = fetch_line[1][LINE_BITS-1:4] + 1'b1;
  assign back_gap = fetch_line[0][3:0] - fetch_line[1][3:0];
  assign back_near = fetch_line[0][LINE_BITS-1:4]
                  == (fetch_line[0][3:0] >= fetch_line[1][3:0] ? fetch_line[1][LINE_BITS-1:4]
                                                               : second_upper_next);

  always_ff @(posedge clk) begin
    if (rst) begin
      first_in <= 1'b0;
      second_in <= 1'b0;
    end else begin
      first_in <= fetch_valid[0];
      second_in <= fetch_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    first <= fetch_line[0];
    second <= fetch_line[1];
    first_next <= first_upper_next;
    second_next <= second_upper_next;
    second_from_first <= fetch_line[0] <= fetch_line[1];
    second_to_first <= ((fetch_line[1] <= fetch_line[0]) & ~&fetch_line[0])
                     | successor(fetch_line[1], fetch_line[0]);
    second_after_first <= successor(fetch_line[1], fetch_line[0]);
    back_count <= ahead(back_near, {1'b0, back_gap} + 5'd1, depth);
    back_distance <= back_gap[2:0];
    new_count <= depth > 4'd4 ? 3'd4 : depth[2:0];
    stage_depth <= depth;
  end

  // RUN UPDATE
  // Lane 0 continues the run when S <= A <= F + 1 and moves F + 1 only when A == F + 1.
  // Lane 1 then sees the run as lane 0 left it, which the first stage has prepared for.
  assign run_upper_next = run_next[LINE_BITS-1:4] + 1'b1;
  assign first_cont = run_valid & (first >= run_start) & (first <= run_next);
  assign first_keep = first_cont & (first != run_next);
  assign second_cont = (first_cont ? second >= run_start : second_from_first)
                     & (first_keep ? second <= run_next : second_to_first);
  assign second_keep = second_cont & ~(first_keep ? second == run_next : second_after_first);

  assign first_gap = run_next[3:0] - first[3:0];
  assign second_gap = run_next[3:0] - second[3:0];
  assign first_near = run_next[LINE_BITS-1:4]
                    == (run_next[3:0] >= first[3:0] ? first[LINE_BITS-1:4] : first_next);
  assign second_near = run_next[LINE_BITS-1:4]
                     == (run_next[3:0] >= second[3:0] ? second[LINE_BITS-1:4] : second_next);
  assign first_count = ahead(first_near, {1'b0, first_gap}, stage_depth);
  assign second_count = ahead(second_near, {1'b0, second_gap}, stage_depth);

  assign first_upper_after = first_next + 1'b1;
  assign second_upper_after = second_next + 1'b1;

  always_comb begin
    if (second_in) begin
      start_next = second_cont ? (first_cont ? run_start : first) : second;
    end else begin
      start_next = first_cont ? run_start : first;
    end

    if (second_in && second_keep && first_keep) begin
      base = run_next;
      base_upper_next = run_upper_next;
      count = second_count;
      distance = second_gap[2:0] - 3'd1;
      frontier_next = advance(run_next, run_upper_next, second_count);
    end else if (second_in && second_keep) begin
      base = advance(first, first_next, 3'd1);
      base_upper_next = &first[3:0] ? first_upper_after : first_next;
      count = back_count;
      distance = back_distance;
      frontier_next = advance(first, first_next, back_count + 3'd1);
    end else if (second_in) begin
      base = advance(second, second_next, 3'd1);
      base_upper_next = &second[3:0] ? second_upper_after : second_next;
      count = new_count;
      distance = 3'd0;
      frontier_next = advance(second, second_next, new_count + 3'd1);
    end else if (first_keep) begin
      base = run_next;
      base_upper_next = run_upper_next;
      count = first_count;
      distance = first_gap[2:0] - 3'd1;
      frontier_next = advance(run_next, run_upper_next, first_count);
    end else begin
      base = advance(first, first_next, 3'd1);
      base_upper_next = &first[3:0] ? first_upper_after : first_next;
      count = new_count;
      distance = 3'd0;
      frontier_next = advance(first, first_next, new_count + 3'd1);
    end
  end

  // A refusal moves F + 1 back to R after this cycle's lookups, unless they start a
  // new run. The checks use the run as it stood before them, so only the last
  // select of run_next waits for them.
  assign refusal_inside = refusal_valid & run_valid & (refusal_line >= run_start)
                        & ((refusal_line < run_next) | (run_next == '0));
  assign run_kept = ~first_in | (first_cont & (~second_in | second_cont));
  assign refusal_taken = refusal_inside & run_kept;

  // While sequential prefetch is disabled the run is still followed and F still moves.
  always_ff @(posedge clk) begin
    if (rst) begin
      run_valid <= 1'b0;
      proposal_count <= '0;
    end else begin
      run_valid <= run_valid | first_in;
      proposal_count <= first_in & sequential_enable ? count : 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (first_in) begin
      run_start <= start_next;
      run_next <= frontier_next;
    end
    if (refusal_taken) begin
      run_next <= refusal_line;
    end
    proposal_base <= base;
    proposal_upper_next <= base_upper_next;
    proposal_first_distance <= distance;
  end

  // PROPOSALS

  always_comb begin
    for (int i = 0; i < CANDIDATES; i++) begin
      proposal_valid[i] = proposal_count > i[2:0];
      proposal_line[i] = advance(proposal_base, proposal_upper_next, i[2:0]);
      proposal_distance[i] = proposal_first_distance + i[2:0];
    end
  end

  // REFUSALS
  // What the candidate stage dropped is kept beside the candidate registers and
  // then beside the pending registers. The admission is judged from those
  // registers in the cycle after L4, so L4 itself only gains the loads of the
  // room bits.
  always_comb begin
    dropped_first = proposal_line[CANDIDATES-1];
    for (int i = CANDIDATES - 2; i >= 0; i--) begin
      if (proposal_dropped[i]) begin
        dropped_first = proposal_line[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    candidate_sequential <= sequential_slot;
    pending_sequential <= candidate_sequential;
    dropped_valid <= |proposal_dropped;
    pending_dropped_valid <= dropped_valid;
    dropped_line <= dropped_first;
    pending_dropped_line <= dropped_line;
    admission_open <= room & sequential_room;
    if (rst) begin
      candidate_sequential <= '0;
      pending_sequential <= '0;
      dropped_valid <= 1'b0;
      pending_dropped_valid <= 1'b0;
    end
  end

  // A sequential line in a slot above every allocated one was refused when no
  // sequential line fitted after the allocations made. Such a line may also have
  // been a filter hit, which comes back and is dropped again.
  always_comb begin
    admission_shut = ~pending_allocated[0] & ~admission_open[0];
    for (int k = 1; k < CANDIDATES; k++) begin
      admission_shut = admission_shut | (pending_allocated[k-1] & ~pending_allocated[k] & ~admission_open[k]);
    end
    for (int s = 0; s < CANDIDATES; s++) begin
      above_allocated[s] = 1'b1;
      for (int t = s; t < CANDIDATES; t++) begin
        above_allocated[s] = above_allocated[s] & ~pending[t].valid;
      end
      refused_slot[s] = pending_sequential[s] & above_allocated[s] & admission_shut;
    end
  end

  // Lines without a slot come after every sequential line in a slot.
  always_comb begin
    refusal_next_valid = (|refused_slot) | pending_dropped_valid;
    refusal_next_line = pending_dropped_line;
    for (int s = CANDIDATES - 1; s >= 0; s--) begin
      if (refused_slot[s]) begin
        refusal_next_line = pending[s].line;
      end
    end
  end

  always_ff @(posedge clk) begin
    refusal_valid <= refusal_next_valid;
    refusal_line <= refusal_next_line;
    if (rst) begin
      refusal_valid <= 1'b0;
    end
  end

endmodule
