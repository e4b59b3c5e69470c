// Issue records, per-macro event queues, epoch counts and the sequential depth.
module ipf_usefulness
  import ipf_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  // I-cache events as registered at the port
  input  logic [1:0] event_valid,
  input  logic [1:0] event_kind,            // 0 demand miss, 1 first hit
  input  line_t [1:0] event_line,
  // request accepted by the L2 at the previous edge
  input  candidate_t accepted,
  // table clear after reset
  input  logic clear_active,
  input  logic [ROW_BITS-1:0] clear_row,
  // depth control
  input  logic adaptive_enable,
  input  logic depth_write,
  input  logic [3:0] depth_value,
  output logic [3:0] depth,
  output useful_request_t [RECORD_MACROS-1:0] useful_request
);

  localparam int ROWS = 2 ** RECORD_ROW_BITS;
  localparam int HIGH_BITS = LINE_BITS - 9;
  localparam int EPOCH_BITS = 10;
  localparam logic KIND_MISS = 1'b0;
  localparam logic KIND_HIT = 1'b1;

  typedef struct packed {
    logic [HIGH_BITS-1:0] line_high;        // line[41:9]
    logic from_table;
    logic [2:0] distance;
    location_t location;
    logic useful;
  } record_t;

  typedef struct packed {
    logic [HIGH_BITS-1:0] line_high;
    logic [RECORD_ROW_BITS-1:0] row;        // line[8:2]
    logic kind;
  } event_t;

  localparam int RECORD_BITS = $bits(record_t);

  logic clear_seen;
  logic [1:0] event_taken;
  event_t [1:0] incoming;
  logic write_valid_1;
  logic write_valid_2;
  record_t write_record_1;
  record_t write_record_2;
  logic [8:0] write_index_1;                // line[8:0]: macro and row
  logic [8:0] write_index_2;
  logic write_clock;
  logic event_clock;
  logic [RECORD_MACROS-1:0] write_enable;
  logic [RECORD_ROW_BITS-1:0] write_row;
  logic [63:0] write_data;
  logic [RECORD_MACROS-1:0] read_enable;
  logic [RECORD_MACROS-1:0][RECORD_ROW_BITS-1:0] read_row;
  logic [RECORD_MACROS-1:0][63:0] read_data;
  logic [RECORD_MACROS-1:0] sequential_hit;
  logic [RECORD_MACROS-1:0] sequential_miss;
  logic [RECORD_MACROS-1:0] table_hit;
  location_t [RECORD_MACROS-1:0] hit_location;
  line_t [RECORD_MACROS-1:0] hit_target;
  logic [RECORD_MACROS-1:0] counted_hit;
  logic [RECORD_MACROS-1:0] counted_miss;
  logic [2:0] used_increment;
  logic [2:0] late_increment;
  logic [EPOCH_BITS-1:0] epoch_count;
  logic [EPOCH_BITS:0] epoch_sum;
  logic [4:0] used_count;                   // U + La, held once it reaches 16
  logic [5:0] late_count;                   // La, held once it reaches 32

  // EVENT INPUT
  // Events come one cycle after their port edge, so the clear flag is delayed to
  // line up with the edge at which they were sampled.
  always_ff @(posedge clk) begin
    clear_seen <= clear_active;
    if (rst) begin
      clear_seen <= 1'b1;
    end
  end

  assign event_taken = event_valid & {2{~clear_seen}};
  assign incoming[0] = {event_line[0][LINE_BITS-1:2], event_kind[0]};
  assign incoming[1] = {event_line[1][LINE_BITS-1:2], event_kind[1]};

  // RECORD WRITE PIPELINE
  // A record lands three edges after its handshake, by which time every event
  // sampled at or before the handshake edge has been read. Those events see the
  // record as it was before the handshake.
  always_ff @(posedge clk) begin
    write_valid_1 <= accepted.valid;
    write_valid_2 <= write_valid_1;
    if (rst) begin
      write_valid_1 <= 1'b0;
      write_valid_2 <= 1'b0;
    end
  end

  ipf_clock_gate u_write_gate (
    .clk(clk),
    .enable(accepted.valid | write_valid_1 | rst),
    .scan_en(scan_en),
    .gclk(write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_record_1.line_high <= accepted.line[LINE_BITS-1:9];
    write_record_1.from_table <= accepted.from_table;
    write_record_1.distance <= accepted.distance;
    write_record_1.location <= accepted.location;
    write_record_1.useful <= accepted.useful;
    write_index_1 <= accepted.line[8:0];
    write_record_2 <= write_record_1;
    write_index_2 <= write_index_1;
  end

  // The clear writes zeros into rows 0 to 127 of all four macros.
  always_comb begin
    if (clear_active) begin
      write_enable = {RECORD_MACROS{clear_row < ROW_BITS'(ROWS)}};
      write_row = clear_row[RECORD_ROW_BITS-1:0];
      write_data = '0;
    end else begin
      for (int m = 0; m < RECORD_MACROS; m++) begin
        write_enable[m] = write_valid_2 && write_index_2[1:0] == 2'(m);
      end
      write_row = write_index_2[8:2];
      write_data = {{(64-RECORD_BITS){1'b0}}, write_record_2};
    end
  end

  // EVENT QUEUES AND LOOKUPS
  ipf_clock_gate u_event_gate (
    .clk(clk),
    .enable((|event_valid) | (|read_enable) | rst),
    .scan_en(scan_en),
    .gclk(event_clock)
  );

  for (genvar m = 0; m < RECORD_MACROS; m++) begin : g_macro
    logic [1:0] arriving;
    logic [1:0] count;
    event_t head;
    event_t second;
    event_t lookup;
    logic lookup_valid;
    logic lookup_record_valid;
    logic lookup_replaced;
    logic [ROWS-1:0] valid;
    logic found;

    // Lane 0 always finds room after the read; lane 1 is dropped only behind a full queue and lane 0.
    assign arriving[0] = event_taken[0] && event_line[0][1:0] == 2'(m);
    assign arriving[1] = event_taken[1] && event_line[1][1:0] == 2'(m);

    always_ff @(posedge clk) begin
      if (count == 2'd2) begin
        count <= 2'd1 + 2'(arriving != 2'b00);
      end else begin
        count <= 2'(arriving[0]) + 2'(arriving[1]);
      end
      lookup_valid <= count != 2'd0;
      if (rst) begin
        count <= '0;
        lookup_valid <= 1'b0;
      end
    end

    always_ff @(posedge event_clock) begin
      if (count == 2'd2) begin
        head <= second;
        second <= arriving[0] ? incoming[0] : incoming[1];
      end else begin
        head <= arriving[0] ? incoming[0] : incoming[1];
        second <= incoming[1];
      end
    end

    assign read_enable[m] = count != 2'd0;
    assign read_row[m] = head.row;

    // The valid bit is sampled with the read, less a clear made at the same edge
    // by the previous lookup. A write to the row at the read edge leaves the read
    // data undefined, so that lookup finds nothing and clears nothing.
    always_ff @(posedge event_clock) begin
      lookup <= head;
      lookup_record_valid <= valid[head.row] & ~(found && lookup.row == head.row);
      lookup_replaced <= write_enable[m] && write_row == head.row;
    end

    // The distance is kept in the record as specified, though no rule reads it.
    /* verilator lint_off UNUSEDSIGNAL */
    record_t record;
    /* verilator lint_on UNUSEDSIGNAL */

    assign record = read_data[m][RECORD_BITS-1:0];
    assign found = lookup_valid && lookup_record_valid && !lookup_replaced
                 && record.line_high == lookup.line_high;
    assign sequential_hit[m] = found && !record.from_table && lookup.kind == KIND_HIT;
    assign sequential_miss[m] = found && !record.from_table && lookup.kind == KIND_MISS;
    assign table_hit[m] = found && record.from_table && lookup.kind == KIND_HIT && !record.useful;
    assign hit_location[m] = record.location;
    assign hit_target[m] = {lookup.line_high, lookup.row, 2'(m)};

    // RECORD VALID BITS
    // A record written at the edge of a clear is newer than the one the clear
    // found, so its set comes last and wins.
    always_ff @(posedge clk) begin
      if (found) begin
        valid[lookup.row] <= 1'b0;
      end
      if (write_valid_2 && write_index_2[1:0] == 2'(m)) begin
        valid[write_index_2[8:2]] <= 1'b1;
      end
      if (rst) begin
        valid <= '0;
      end
    end
  end

  // RECORD MACROS
  ipf_record_sram u_record_0 (
    .clk(clk),
    .read_enable(read_enable[0]),
    .read_row(read_row[0]),
    .read_data(read_data[0]),
    .write_enable(write_enable[0]),
    .write_row(write_row),
    .write_data(write_data)
  );

  ipf_record_sram u_record_1 (
    .clk(clk),
    .read_enable(read_enable[1]),
    .read_row(read_row[1]),
    .read_data(read_data[1]),
    .write_enable(write_enable[1]),
    .write_row(write_row),
    .write_data(write_data)
  );

  ipf_record_sram u_record_2 (
    .clk(clk),
    .read_enable(read_enable[2]),
    .read_row(read_row[2]),
    .read_data(read_data[2]),
    .write_enable(write_enable[2]),
    .write_row(write_row),
    .write_data(write_data)
  );

  ipf_record_sram u_record_3 (
    .clk(clk),
    .read_enable(read_enable[3]),
    .read_row(read_row[3]),
    .read_data(read_data[3]),
    .write_enable(write_enable[3]),
    .write_row(write_row),
    .write_data(write_data)
  );

  // USEFUL-BIT REQUESTS
  // Each macro has its own request register, so that table hits found on several macros at
  // one edge all reach the training queue. The fields load every cycle, since the training
  // queue reads them only with valid, which keeps a hold select off this path from the record
  // macros.
  always_ff @(posedge clk) begin
    for (int m = 0; m < RECORD_MACROS; m++) begin
      useful_request[m].valid <= table_hit[m];
      useful_request[m].location <= hit_location[m];
      useful_request[m].target <= hit_target[m];
      if (rst) begin
        useful_request[m].valid <= 1'b0;
      end
    end
  end

  // EPOCH
  // Lookup outcomes are registered before they are counted, to keep the macro
  // read and the count in separate cycles.
  always_ff @(posedge clk) begin
    counted_hit <= sequential_hit;
    counted_miss <= sequential_miss;
    if (rst) begin
      counted_hit <= '0;
      counted_miss <= '0;
    end
  end

  always_comb begin
    used_increment = '0;
    late_increment = '0;
    for (int m = 0; m < RECORD_MACROS; m++) begin
      used_increment = used_increment + 3'(counted_hit[m]) + 3'(counted_miss[m]);
      late_increment = late_increment + 3'(counted_miss[m]);
    end
  end

  assign epoch_sum = {1'b0, epoch_count} + (EPOCH_BITS+1)'(event_taken[0]) + (EPOCH_BITS+1)'(event_taken[1]);

  // Outcomes counted at the edge that ends an epoch go to the next one.
  always_ff @(posedge clk) begin
    epoch_count <= epoch_sum[EPOCH_BITS-1:0];
    if (epoch_sum[EPOCH_BITS]) begin
      used_count <= 5'(used_increment);
      late_count <= 6'(late_increment);
    end else begin
      if (!used_count[4]) begin
        used_count <= used_count + 5'(used_increment);
      end
      if (!late_count[5]) begin
        late_count <= late_count + 6'(late_increment);
      end
    end
    if (rst) begin
      epoch_count <= '0;
      used_count <= '0;
      late_count <= '0;
    end
  end

  // DEPTH
  always_ff @(posedge clk) begin
    if (depth_write) begin
      depth <= depth_value;
    end else if (epoch_sum[EPOCH_BITS] && adaptive_enable) begin
      if (late_count[5]) begin
        if (depth != 4'd8) begin
          depth <= depth + 4'd1;
        end
      end else if (!used_count[4]) begin
        if (depth != 4'd1) begin
          depth <= depth - 4'd1;
        end
      end
    end
    if (rst) begin
      depth <= 4'd4;
    end
  end

endmodule
