// Small top in which the hand-off views are read back, with kit flops and buffers on both edges of the block.
module handoff_top (
  clk,
  fetch_valid,
  fetch_ready,
  l2_ready,
  l2_valid
);
  input clk;
  input fetch_valid;
  output fetch_ready;
  input l2_ready;
  output l2_valid;

  wire fetch_valid_launched;
  wire fetch_valid_pin;
  wire fetch_ready_pin;
  wire fetch_ready_received;
  wire l2_ready_launched;
  wire l2_ready_pin;
  wire l2_valid_pin;
  wire l2_valid_received;

  // WEST EDGE
  DFFHQNx1_ASAP7_75t_R fetch_valid_flop (.CLK(clk), .D(fetch_valid), .QN(fetch_valid_launched));
  BUFx2_ASAP7_75t_R fetch_valid_driver (.A(fetch_valid_launched), .Y(fetch_valid_pin));
  BUFx2_ASAP7_75t_R fetch_ready_receiver (.A(fetch_ready_pin), .Y(fetch_ready_received));
  DFFHQNx1_ASAP7_75t_R fetch_ready_flop (.CLK(clk), .D(fetch_ready_received), .QN(fetch_ready));

  // EAST EDGE
  DFFHQNx1_ASAP7_75t_R l2_ready_flop (.CLK(clk), .D(l2_ready), .QN(l2_ready_launched));
  BUFx2_ASAP7_75t_R l2_ready_driver (.A(l2_ready_launched), .Y(l2_ready_pin));
  BUFx2_ASAP7_75t_R l2_valid_receiver (.A(l2_valid_pin), .Y(l2_valid_received));
  DFFHQNx1_ASAP7_75t_R l2_valid_flop (.CLK(clk), .D(l2_valid_received), .QN(l2_valid));

  // BLOCK
  // Ports left open here are neither driven nor timed.
  bigfork_ipf block (
    .clk(clk),
    .fb_valid({fetch_valid_pin, fetch_valid_pin}),
    .fb_ready(fetch_ready_pin),
    .l2_req_ready(l2_ready_pin),
    .l2_req_valid(l2_valid_pin)
  );
endmodule
