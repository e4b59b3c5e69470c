// Two-flop synchronizer that turns rst_n into the internal reset.
module ipf_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic first_stage;
  logic second_stage;

  // These two flops have no reset of their own, since they make it. A rst_n that
  // rises close to an edge can leave the first stage undecided there, so the reset
  // may end one edge later than the edge count from rst_n alone suggests.
  always_ff @(posedge clk) begin
    first_stage <= rst_n;
    second_stage <= first_stage;
  end

  assign rst = ~second_stage;

endmodule
