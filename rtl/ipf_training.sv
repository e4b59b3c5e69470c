// Table training and table clear, with the event registers and the discontinuity buffer.
module ipf_training
  import ipf_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  // I-cache events
  input  logic [1:0] ic_valid,
  input  logic [1:0] ic_kind,
  input  line_t ic_line_0,
  input  line_t ic_line_1,
  output logic [1:0] event_valid,
  output logic [1:0] event_kind,
  output line_t [1:0] event_line,
  // blocks accepted at the last edge, first block in index 0
  input  logic [1:0] fetch_valid,
  input  line_t [1:0] fetch_line,
  input  logic training_enable,
  input  useful_request_t [RECORD_MACROS-1:0] useful_request,
  // bank arbitration with the lookups
  output logic train_request,
  output logic train_urgent,
  output logic train_write,
  output logic [1:0] train_bank,
  output logic [ROW_BITS-1:0] train_row,
  input  logic train_grant,
  // table access
  input  logic [BANKS-1:0][WAYS-1:0][63:0] read_data,
  output logic [BANKS-1:0] table_access,
  output logic table_write,
  output logic [ROW_BITS-1:0] table_row,
  output logic [WAYS-1:0] table_write_enable,
  output logic [WAYS-1:0][63:0] table_write_data,
  output logic clear_active,
  output logic [ROW_BITS-1:0] clear_row
);

  localparam int STEPS = 16;
  localparam int GROUPS = 4;
  localparam int GROUP_SIZE = STEPS / GROUPS;
  localparam int SOURCE_BITS = 29;          // S[28:0] gives bank, row and tag
  localparam int QUEUE = 4;
  localparam int SOURCES = 2 + RECORD_MACROS;   // lanes 0 and 1, then one a record macro
  localparam int TAG_LOW = 10;
  localparam int TAG_WIDTH = 19;

  typedef enum logic [1:0] {
    READ,
    CAPTURE,
    DECIDE,
    WRITE
  } phase_t;

  // discontinuity buffer
  logic predecessor_valid;
  line_t predecessor;
  logic step_first;
  logic step_second;
  logic [3:0] step_pointer;
  logic [3:0] step_pointer_next;
  logic [SOURCE_BITS-1:0] load_source;
  line_t load_target;
  logic [STEPS-1:0] step_load;
  logic [STEPS-1:0] step_load_second;
  logic [GROUPS-1:0] group_enable;
  logic [GROUPS-1:0] group_clock;
  logic [STEPS-1:0] step_valid;
  logic [SOURCE_BITS-1:0] step_source [STEPS];
  line_t step_target [STEPS];

  // miss match, over two cycles
  logic [1:0][STEPS-1:0] step_hit;
  logic [1:0] match_valid;
  logic [1:0][STEPS-1:0] match_hit;
  logic [STEPS-1:0] match_below;            // entry below the write pointer at the compare
  logic [STEPS-1:0] match_replaced;         // entry overwritten at the edge after the compare
  line_t [1:0] match_target;
  logic [1:0][STEPS-1:0] step_newest;
  logic [1:0] found;
  logic [1:0][SOURCE_BITS-1:0] found_source;
  logic [1:0] request_valid;
  logic [1:0][SOURCE_BITS-1:0] request_source;
  line_t [1:0] request_target;

  // training queue
  logic [SOURCES-1:0] arrive;
  logic [SOURCES-1:0] accept;
  logic [2:0] taken;
  logic [1:0] position [SOURCES];
  logic [QUEUE-1:0][SOURCES-1:0] queue_load;
  logic [1:0] queue_head;
  logic [1:0] head_next;
  logic [1:0][1:0] next_bank;               // set of the head, then of the entry after it
  logic [1:0][ROW_BITS-1:0] next_row;
  logic [1:0] incoming_bank [SOURCES];
  logic [ROW_BITS-1:0] incoming_row [SOURCES];
  logic [2:0] queue_count;
  logic queue_useful [QUEUE];               // useful-bit request, else training
  logic [1:0] queue_bank [QUEUE];
  logic [ROW_BITS-1:0] queue_row [QUEUE];
  logic [TAG_WIDTH-1:0] queue_tag [QUEUE];
  logic [1:0] queue_way [QUEUE];
  line_t queue_target [QUEUE];

  // read-modify-write of the head request
  phase_t phase;
  logic [4:0] wait_count;
  logic done;
  logic operation_useful;
  logic [TAG_WIDTH-1:0] operation_tag;
  logic [1:0] operation_way;
  line_t operation_target;
  logic data_clock;
  logic [BANKS-1:0] capture_bank;           // bank accessed at the last edge, one-hot
  logic [WAYS-1:0][63:0] row_read;
  logic [WAYS-1:0][63:0] data;
  logic [WAYS-1:0] same_tag;
  logic [WAYS-1:0][1:0] confidence;
  logic [WAYS-1:0] useful;
  logic [WAYS-1:0] empty;
  logic [WAYS-1:0] matching;
  logic [WAYS-1:0] same_target;
  logic [WAYS-1:0] chosen;
  logic [WAYS-1:0] decide_write;
  logic [WAYS-1:0] decide_fill;
  logic [WAYS-1:0][1:0] decide_confidence;
  logic [WAYS-1:0] decide_useful;
  logic [WAYS-1:0] write_way;
  logic [WAYS-1:0] write_fill;
  logic [WAYS-1:0][1:0] write_confidence;
  logic [WAYS-1:0] write_useful;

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

  function automatic logic [WAYS-1:0] lowest(input logic [WAYS-1:0] ways);
    return ways & (~ways + 1'b1);
  endfunction

  // EVENT REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      event_valid <= '0;
    end else begin
      event_valid <= ic_valid;
    end
  end

  always_ff @(posedge clk) begin
    event_kind <= ic_kind;
    event_line[0] <= ic_line_0;
    event_line[1] <= ic_line_1;
  end

  // FETCH STREAM STEPS
  // Lane 1 is never on lane 0's line, since such a pair is accepted as one block.
  assign step_first = fetch_valid[0]
                    & predecessor_valid
                    & (fetch_line[0] != predecessor)
                    & ~successor(fetch_line[0], predecessor);
  assign step_second = fetch_valid[1] & ~successor(fetch_line[1], fetch_line[0]);

  always_ff @(posedge clk) begin
    if (rst) begin
      predecessor_valid <= 1'b0;
    end else if (fetch_valid[0]) begin
      predecessor_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_valid[0]) begin
      predecessor <= fetch_valid[1] ? fetch_line[1] : fetch_line[0];
    end
  end

  assign load_source = step_first ? predecessor[SOURCE_BITS-1:0]
                                   : fetch_line[0][SOURCE_BITS-1:0];
  assign load_target = step_first ? fetch_line[0] : fetch_line[1];
  assign step_pointer_next = step_pointer + 4'd1;

  always_comb begin
    for (int e = 0; e < STEPS; e++) begin
      step_load[e] = (step_first | step_second) & (step_pointer == e[3:0]);
      step_load_second[e] = step_first & step_second & (step_pointer_next == e[3:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      step_pointer <= '0;
    end else begin
      step_pointer <= step_pointer + {3'd0, step_first} + {3'd0, step_second};
    end
  end

  // DISCONTINUITY BUFFER
  // A group is clocked only when the registered pointer says that a step may land in it.
  for (genvar g = 0; g < GROUPS; g++) begin : g_step_group
    logic [GROUP_SIZE-1:0] valid;
    logic [SOURCE_BITS-1:0] source [GROUP_SIZE];
    line_t target [GROUP_SIZE];

    assign group_enable[g] = rst
                           | (fetch_valid[0]
                              & ((step_pointer[3:2] == g) | (step_pointer_next[3:2] == g)));

    ipf_clock_gate u_gate (
      .clk(clk),
      .enable(group_enable[g]),
      .scan_en(scan_en),
      .gclk(group_clock[g])
    );

    always_ff @(posedge group_clock[g]) begin
      for (int i = 0; i < GROUP_SIZE; i++) begin
        if (rst) begin
          valid[i] <= 1'b0;
        end else if (step_load[g*GROUP_SIZE+i] | step_load_second[g*GROUP_SIZE+i]) begin
          valid[i] <= 1'b1;
        end
      end
    end

    always_ff @(posedge group_clock[g]) begin
      for (int i = 0; i < GROUP_SIZE; i++) begin
        if (step_load[g*GROUP_SIZE+i]) begin
          source[i] <= load_source;
          target[i] <= load_target;
        end else if (step_load_second[g*GROUP_SIZE+i]) begin
          source[i] <= fetch_line[0][SOURCE_BITS-1:0];
          target[i] <= fetch_line[1];
        end
      end
    end

    for (genvar i = 0; i < GROUP_SIZE; i++) begin : g_entry
      assign step_valid[g*GROUP_SIZE+i] = valid[i];
      assign step_source[g*GROUP_SIZE+i] = source[i];
      assign step_target[g*GROUP_SIZE+i] = target[i];
    end
  end

  // MISS MATCH
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      for (int e = 0; e < STEPS; e++) begin
        step_hit[k][e] = step_valid[e] & (step_target[e] == event_line[k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      match_valid <= '0;
    end else begin
      match_valid <= event_valid & ~event_kind & {2{training_enable}};
    end
  end

  always_ff @(posedge clk) begin
    match_hit <= step_hit;
    match_replaced <= step_load | step_load_second;
    match_target <= event_line;
    for (int e = 0; e < STEPS; e++) begin
      match_below[e] <= e[3:0] < step_pointer;
    end
  end

  // NEWEST STEP
  // A step overwritten at the edge after the compare is left out, since it was the oldest
  // in the buffer. The newest of the others is the nearest one below the old write pointer,
  // else the highest above it.
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic [STEPS-1:0] kept;
      logic [STEPS-1:0] candidates;
      logic seen;
      kept = match_hit[k] & ~match_replaced;
      candidates = |(kept & match_below) ? kept & match_below : kept;
      seen = 1'b0;
      for (int e = STEPS - 1; e >= 0; e--) begin
        step_newest[k][e] = candidates[e] & ~seen;
        seen = seen | candidates[e];
      end

      found[k] = match_valid[k] & |kept;
      found_source[k] = '0;
      for (int e = 0; e < STEPS; e++) begin
        found_source[k] = found_source[k] | ({SOURCE_BITS{step_newest[k][e]}} & step_source[e]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= '0;
    end else begin
      request_valid <= found;
    end
  end

  always_ff @(posedge clk) begin
    request_source <= found_source;
    request_target <= match_target;
  end

  // TRAINING QUEUE
  // Lane 0 is taken first, then lane 1, then the tracker's requests from the lowest record
  // macro up, while there is room.
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      arrive[k] = request_valid[k];
      incoming_bank[k] = request_source[k][1:0];
      incoming_row[k] = request_source[k][9:2];
    end
    for (int m = 0; m < RECORD_MACROS; m++) begin
      arrive[2+m] = useful_request[m].valid & training_enable;
      incoming_bank[2+m] = useful_request[m].location.bank;
      incoming_row[2+m] = useful_request[m].location.row;
    end
  end

  always_comb begin
    logic [2:0] room;
    room = 3'(QUEUE) - queue_count;
    taken = '0;
    for (int s = 0; s < SOURCES; s++) begin
      accept[s] = arrive[s] & (taken < room);
      position[s] = queue_head + queue_count[1:0] + taken[1:0];
      taken = taken + {2'd0, accept[s]};
    end
    for (int q = 0; q < QUEUE; q++) begin
      for (int s = 0; s < SOURCES; s++) begin
        queue_load[q][s] = accept[s] & (position[s] == q[1:0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head <= '0;
      queue_count <= '0;
    end else begin
      queue_head <= head_next;
      queue_count <= queue_count + taken - {2'd0, done};
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUE; q++) begin
      for (int s = 0; s < SOURCES; s++) begin
        if (queue_load[q][s]) begin
          queue_bank[q] <= incoming_bank[s];
          queue_row[q] <= incoming_row[s];
        end
      end
      for (int m = 0; m < RECORD_MACROS; m++) begin
        if (queue_load[q][2+m]) begin
          queue_useful[q] <= 1'b1;
          queue_way[q] <= useful_request[m].location.way;
          queue_target[q] <= useful_request[m].target;
        end
      end
      if (queue_load[q][0] | queue_load[q][1]) begin
        queue_useful[q] <= 1'b0;
        queue_tag[q] <= request_source[queue_load[q][1]][TAG_LOW+TAG_WIDTH-1:TAG_LOW];
        queue_target[q] <= request_target[queue_load[q][1]];
      end
    end
  end

  // OPERATION
  // The head request is worked in place and leaves the queue when its write is done. Its bank
  // and row are also kept in registers, since they reach the bank arbitration.
  assign operation_useful = queue_useful[queue_head];
  assign operation_tag = queue_tag[queue_head];
  assign operation_way = queue_way[queue_head];
  assign operation_target = queue_target[queue_head];
  assign head_next = queue_head + {1'b0, done};

  // Both possible sets are prepared and done picks one last, since done comes late from the
  // decision and the bank arbitration.
  always_comb begin
    for (int n = 0; n < 2; n++) begin
      logic [1:0] slot;
      slot = queue_head + 2'(n);
      next_bank[n] = queue_bank[slot];
      next_row[n] = queue_row[slot];
      for (int s = 0; s < SOURCES; s++) begin
        if (queue_load[slot][s]) begin
          next_bank[n] = incoming_bank[s];
          next_row[n] = incoming_row[s];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    train_bank <= next_bank[done];
    train_row <= next_row[done];
  end

  assign train_write = phase == WRITE;
  assign train_urgent = wait_count[4];
  assign train_request = (queue_count != 3'd0)
                       & ~clear_active
                       & ((phase == READ) | (phase == WRITE));
  assign done = (phase == WRITE & train_grant) | (phase == DECIDE & ~|decide_write);

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= READ;
      wait_count <= '0;
    end else begin
      case (phase)
        READ: begin
          if (train_request & train_grant) begin
            phase <= CAPTURE;
          end
        end
        CAPTURE: begin
          phase <= DECIDE;
        end
        DECIDE: begin
          phase <= |decide_write ? WRITE : READ;
        end
        WRITE: begin
          if (train_grant) begin
            phase <= READ;
          end
        end
      endcase

      if (train_grant) begin
        wait_count <= '0;
      end else if (train_request & ~train_urgent) begin
        wait_count <= wait_count + 5'd1;
      end
    end
  end

  // ROW CAPTURE
  // The tag and target compares are made on the row as it is captured, so that the decision
  // starts from registers. The row is selected by a one-hot copy of the last bank access, which
  // keeps the train_bank decode out of this 256-bit select.
  ipf_clock_gate u_gate_data (
    .clk(clk),
    .enable(rst | (phase == CAPTURE)),
    .scan_en(scan_en),
    .gclk(data_clock)
  );

  always_ff @(posedge clk) begin
    capture_bank <= table_access;
  end

  always_comb begin
    row_read = '0;
    for (int b = 0; b < BANKS; b++) begin
      row_read = row_read | ({WAYS * 64{capture_bank[b]}} & read_data[b]);
    end
  end

  always_ff @(posedge data_clock) begin
    data <= row_read;
    for (int w = 0; w < WAYS; w++) begin
      same_tag[w] <= row_read[w][63:45] == operation_tag;
      same_target[w] <= row_read[w][44:3] == operation_target;
    end
  end

  // DECISION
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      confidence[w] = data[w][2:1];
      useful[w] = data[w][0];
      empty[w] = confidence[w] == 2'd0;
      matching[w] = ~empty[w] & same_tag[w];
    end

    decide_write = '0;
    decide_fill = '0;
    decide_confidence = confidence;
    decide_useful = useful;
    chosen = '0;
    if (operation_useful) begin
      chosen[operation_way] = 1'b1;
      decide_write = chosen & ~empty & same_target & ~useful;
      decide_useful = useful | decide_write;
    end else if (|(matching & same_target)) begin
      chosen = lowest(matching & same_target);
      for (int w = 0; w < WAYS; w++) begin
        if (chosen[w] && confidence[w] != 2'd3) begin
          decide_write[w] = 1'b1;
          decide_confidence[w] = confidence[w] + 2'd1;
        end
      end
    end else if (|matching) begin
      chosen = lowest(matching);
      decide_write = chosen;
      for (int w = 0; w < WAYS; w++) begin
        if (chosen[w] && confidence[w] == 2'd1) begin
          decide_fill[w] = 1'b1;
        end else if (chosen[w]) begin
          decide_confidence[w] = confidence[w] - 2'd1;
        end
      end
    end else if (|empty) begin
      decide_write = lowest(empty);
      decide_fill = decide_write;
    end else if (|(~useful)) begin
      decide_write = lowest(~useful);
      decide_fill = decide_write;
    end else begin
      decide_write = '1;
      decide_useful = '0;
    end
  end

  // The decision registers reset to zero, so the clear writes confidence 0 through them.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_way <= '0;
      write_fill <= '0;
      write_confidence <= '0;
      write_useful <= '0;
    end else if (phase == DECIDE) begin
      write_way <= decide_write;
      write_fill <= decide_fill;
      write_confidence <= decide_confidence;
      write_useful <= decide_useful;
    end
  end

  // TABLE ACCESS
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      table_access[b] = clear_active | (train_grant & (train_bank == b[1:0]));
    end
    table_write = clear_active | train_write;
    table_row = clear_active ? clear_row : train_row;
    for (int w = 0; w < WAYS; w++) begin
      table_write_enable[w] = clear_active | write_way[w];
      if (write_fill[w]) begin
        table_write_data[w] = {operation_tag, operation_target, 2'd1, 1'b0};
      end else begin
        table_write_data[w] = {data[w][63:3], write_confidence[w], write_useful[w]};
      end
    end
  end

  // TABLE CLEAR
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_active <= 1'b1;
      clear_row <= '0;
    end else if (clear_active) begin
      clear_active <= clear_row != ROW_BITS'(CLEAR_CYCLES - 1);
      clear_row <= clear_row + 8'd1;
    end
  end

endmodule
