// One table bank of four way macros, with tag compare, way select and result register.
module ipf_table_bank
  import ipf_pkg::*;
#(
  parameter logic [1:0] BANK = 2'd0
) (
  input  logic clk,
  input  logic rst,
  // lookup picked for this bank, line without its bank bits
  input  logic lookup_valid,
  input  logic [LINE_BITS-3:0] lookup_line,
  // training or clear access, which has the bank whenever it is asserted
  input  logic access,
  input  logic write,
  input  logic [ROW_BITS-1:0] access_row,
  input  logic [WAYS-1:0] write_enable,
  input  logic [WAYS-1:0][63:0] write_data,
  input  logic [1:0] threshold,
  // set of the training operation
  input  logic [1:0] train_bank,
  input  logic [ROW_BITS-1:0] train_row,
  output logic [WAYS-1:0][63:0] read_data,
  // bank result register
  output logic result_valid,                // result may enter the recent-lookup buffer
  output line_t result_line,
  output logic result_hit,
  output line_t result_target,
  output logic [1:0] result_way,
  output logic result_useful,
  output logic result_trained                // result is for the training operation's set
);

  logic [WAYS-1:0] way_enable;
  logic [WAYS-1:0] way_write;
  logic [ROW_BITS-1:0] way_addr;
  logic stage_read;                         // the macros were read for a lookup at the last edge
  logic [LINE_BITS-3:0] stage_line;
  logic [WAYS-1:0] way_hit;
  logic [WAYS-1:0] way_first;
  line_t hit_target;
  logic [1:0] hit_way;
  logic hit_useful;
  logic rewritten;

  // MACRO CONTROL
  // A training write enables only the ways it changes, so the other ways keep their read data.
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_write[w] = access & write & write_enable[w];
      way_enable[w] = lookup_valid | (access & ~write) | way_write[w];
    end
    way_addr = access ? access_row : lookup_line[ROW_BITS-1:0];
  end

  ipf_table_sram u_way_0 (
    .clk(clk),
    .enable(way_enable[0]),
    .write(way_write[0]),
    .addr(way_addr),
    .write_data(write_data[0]),
    .read_data(read_data[0])
  );

  ipf_table_sram u_way_1 (
    .clk(clk),
    .enable(way_enable[1]),
    .write(way_write[1]),
    .addr(way_addr),
    .write_data(write_data[1]),
    .read_data(read_data[1])
  );

  ipf_table_sram u_way_2 (
    .clk(clk),
    .enable(way_enable[2]),
    .write(way_write[2]),
    .addr(way_addr),
    .write_data(write_data[2]),
    .read_data(read_data[2])
  );

  ipf_table_sram u_way_3 (
    .clk(clk),
    .enable(way_enable[3]),
    .write(way_write[3]),
    .addr(way_addr),
    .write_data(write_data[3]),
    .read_data(read_data[3])
  );

  // LOOKUP STAGE
  // During the clear the access owns the macros, so a lookup picked then leaves as a miss.
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_read <= 1'b0;
    end else begin
      stage_read <= lookup_valid & ~access;
    end
  end

  always_ff @(posedge clk) begin
    stage_line <= lookup_line;
  end

  // TAG COMPARE AND WAY SELECT
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_hit[w] = stage_read
                 & (read_data[w][63:45] == stage_line[26:8])
                 & (read_data[w][2:1] != 2'd0)
                 & (read_data[w][2:1] >= threshold);
    end

    way_first[0] = way_hit[0];
    way_first[1] = way_hit[1] & ~way_hit[0];
    way_first[2] = way_hit[2] & ~|way_hit[1:0];
    way_first[3] = way_hit[3] & ~|way_hit[2:0];

    hit_target = '0;
    hit_useful = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      hit_target = hit_target | ({LINE_BITS{way_first[w]}} & read_data[w][44:3]);
      hit_useful = hit_useful | (way_first[w] & read_data[w][0]);
    end
    hit_way[0] = way_first[1] | way_first[3];
    hit_way[1] = way_first[2] | way_first[3];
  end

  // BANK RESULT REGISTER
  // A result whose set is written at this edge must not enter the recent-lookup buffer,
  // because it holds the entry from before the write.
  assign rewritten = access & write & (access_row == stage_line[ROW_BITS-1:0]);

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
      result_hit <= 1'b0;
    end else begin
      result_valid <= stage_read & ~rewritten;
      result_hit <= |way_hit;
    end
  end

  always_ff @(posedge clk) begin
    result_line <= {stage_line, BANK};
    result_trained <= (train_bank == BANK) & (train_row == stage_line[ROW_BITS-1:0]);
    result_target <= hit_target;
    result_way <= hit_way;
    result_useful <= hit_useful;
  end

endmodule
