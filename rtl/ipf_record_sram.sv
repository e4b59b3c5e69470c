// One issue-record macro with a read port and a write port on the core clock.
module ipf_record_sram (
  input  logic clk,
  input  logic read_enable,
  input  logic [6:0] read_row,
  output logic [63:0] read_data,
  input  logic write_enable,
  input  logic [6:0] write_row,
  input  logic [63:0] write_data
);

  fakeregfile_128x64 u_ram (
    .rclk(clk),
    .wclk(clk),
    .ren_in(read_enable),
    .wen_in(write_enable),
    .raddr_in(read_row),
    .waddr_in(write_row),
    .wdata_in(write_data),
    .wmask_in({64{1'b1}}),
    .rdata_out(read_data)
  );

endmodule
