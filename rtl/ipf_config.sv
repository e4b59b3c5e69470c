// Control registers written by configuration packets from the L2.
module ipf_config
  import ipf_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic write_valid,
  input  logic [3:0] write_register,
  input  logic [5:0] write_value,
  output config_t config_value,
  output logic [5:0] seq_limit_next,        // SEQ_LIMIT as it will be after this edge
  output logic depth_write,
  output logic [3:0] depth_value
);

  localparam logic [3:0] REGISTER_ENABLE = 4'd0;
  localparam logic [3:0] REGISTER_THRESHOLD = 4'd1;
  localparam logic [3:0] REGISTER_SEQ_LIMIT = 4'd2;
  localparam logic [3:0] REGISTER_DEPTH = 4'd3;

  // REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      config_value.table_enable <= 1'b1;
      config_value.sequential_enable <= 1'b1;
      config_value.training_enable <= 1'b1;
      config_value.adaptive_enable <= 1'b1;
      config_value.threshold <= 2'd1;
      config_value.seq_limit <= 6'd4;
    end else if (write_valid) begin
      if (write_register == REGISTER_ENABLE) begin
        config_value.table_enable <= write_value[0];
        config_value.sequential_enable <= write_value[1];
        config_value.training_enable <= write_value[2];
        config_value.adaptive_enable <= write_value[3];
      end
      if (write_register == REGISTER_THRESHOLD) begin
        config_value.threshold <= write_value[1:0];
      end
      if (write_register == REGISTER_SEQ_LIMIT) begin
        config_value.seq_limit <= write_value;
      end
    end
  end

  // The queue prepares its admission limits one edge ahead, so it takes the
  // value being written.
  assign seq_limit_next = (write_valid && write_register == REGISTER_SEQ_LIMIT) ? write_value
                                                                                : config_value.seq_limit;

  // DEPTH WRITE
  // The depth itself lives in the tracker, which also moves it at each epoch.
  assign depth_write = write_valid && write_register == REGISTER_DEPTH;

  always_comb begin
    if (write_value[3:0] == 4'd0) begin
      depth_value = 4'd1;
    end else if (write_value[3:0] > 4'd8) begin
      depth_value = 4'd8;
    end else begin
      depth_value = write_value[3:0];
    end
  end

endmodule
