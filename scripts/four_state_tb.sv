// Four-state reset check of a bigfork_ipf netlist, with every register and macro starting unknown.
`timescale 1ns/1ps
module four_state_tb;

  localparam real HALF_PERIOD = 0.52085;
  localparam int RESET_EDGES = 8;          // edges with rst_n sampled low
  localparam int IDLE_EDGES = 200;         // after reset, inside the 256-edge table clear
  localparam int TRAFFIC_EDGES = 400;
  localparam int FIRST_CHECKED_EDGE = 3;   // A + 2, with A = 1

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [1:0] fb_valid = '0;
  logic [47:0] fb_addr_0 = '0;
  logic [47:0] fb_addr_1 = '0;
  logic fb_ready;
  logic [1:0] ic_valid = '0;
  logic [1:0] ic_kind = '0;
  logic [41:0] ic_line_0 = '0;
  logic [41:0] ic_line_1 = '0;
  logic l2_req_valid;
  logic l2_req_ready = 1'b0;
  logic [41:0] l2_req_line;
  logic [4:0] l2_req_tag;
  logic l2_rsp_valid = 1'b0;
  logic [63:0] l2_rsp_data = '0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  bigfork_ipf dut (
    .clk(clk),
    .rst_n(rst_n),
    .fb_valid(fb_valid),
    .fb_addr_0(fb_addr_0),
    .fb_addr_1(fb_addr_1),
    .fb_ready(fb_ready),
    .ic_valid(ic_valid),
    .ic_kind(ic_kind),
    .ic_line_0(ic_line_0),
    .ic_line_1(ic_line_1),
    .l2_req_valid(l2_req_valid),
    .l2_req_ready(l2_req_ready),
    .l2_req_line(l2_req_line),
    .l2_req_tag(l2_req_tag),
    .l2_rsp_valid(l2_rsp_valid),
    .l2_rsp_data(l2_rsp_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(HALF_PERIOD) clk = ~clk;

  // RANDOM CHOICES
  // Icarus takes no seed for $urandom, so a seeded $random serves.
  integer seed = 7;
  function automatic int pick(int low, int high);
    return low + int'({$random(seed)} % (high - low + 1));
  endfunction

  // CHECKS
  // Outputs are sampled at the falling edge, halfway between the edges that launch them.
  logic [4:0] completion_queue [$];
  int countdown [$];
  int edge_count = 0;
  int checked = 0;
  int unknown_control = 0;
  int unknown_payload = 0;
  bit unknown_at_start = 1'b0;
  int handshakes = 0;
  int accepted_blocks = 0;
  string first_fault = "";

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    if (fb_ready === 1'b1)
      accepted_blocks <= accepted_blocks + fb_valid[0] + fb_valid[1];
    if (l2_req_valid === 1'b1 && l2_req_ready === 1'b1) begin
      handshakes <= handshakes + 1;
      completion_queue.push_back(l2_req_tag);
      countdown.push_back(8 + pick(0, 24));
    end
  end

  // Before the reset reaches them, the outputs must be unknown, or the netlist did not start unknown.
  always @(negedge clk) begin
    if (edge_count == 1 && $isunknown({fb_ready, l2_req_valid}))
      unknown_at_start = 1'b1;
    if (edge_count >= FIRST_CHECKED_EDGE) begin
      checked++;
      if ($isunknown(fb_ready) || $isunknown(l2_req_valid)) begin
        unknown_control++;
        if (first_fault == "")
          $sformat(first_fault, "after edge %0d fb_ready %b, l2_req_valid %b", edge_count, fb_ready, l2_req_valid);
      end else if (l2_req_valid && $isunknown({l2_req_line, l2_req_tag})) begin
        unknown_payload++;
        if (first_fault == "")
          $sformat(first_fault, "after edge %0d l2_req_valid is high with line %h, tag %h", edge_count, l2_req_line, l2_req_tag);
      end
    end
  end

  // TRAFFIC
  // Traffic starts before the table clear ends, so lookups read rows that are still unknown. Blocks walk
  // through a few regions with jumps, events echo recent lines, and each request is completed some edges
  // after its handshake. One configuration write raises the depth.
  logic [47:0] fetch_address = 48'h0000_1234_5000;

  task automatic traffic_edge(int index);
    fb_valid = 2'(pick(0, 3));
    if (pick(0, 15) == 0)
      fetch_address = {12'h000, 36'(pick(0, 32'h0fff_ffff))} & 48'h0000_ffff_ffc0;
    else
      fetch_address = fetch_address + 48'd64;
    fb_addr_0 = fetch_address;
    fb_addr_1 = fetch_address + 48'd64;

    ic_valid = 2'(pick(0, 3)) & {2{pick(0, 3) == 0}};
    ic_kind = 2'(pick(0, 3));
    ic_line_0 = fetch_address[47:6] - 42'(pick(0, 40));
    ic_line_1 = fetch_address[47:6] + 42'(pick(0, 8));

    l2_req_ready = (pick(0, 3) != 0);

    l2_rsp_valid = 1'b0;
    l2_rsp_data = '0;
    foreach (countdown[i])
      countdown[i]--;
    if (index == 40) begin
      l2_rsp_valid = 1'b1;
      l2_rsp_data = {2'd1, 2'd0, 4'd3, 24'd0, 32'd8};
    end else if (countdown.size() != 0 && countdown[0] <= 0) begin
      l2_rsp_valid = 1'b1;
      l2_rsp_data = {59'd0, completion_queue.pop_front()};
      void'(countdown.pop_front());
    end
  endtask

  task automatic idle_inputs();
    fb_valid = '0;
    ic_valid = '0;
    l2_req_ready = 1'b0;
    l2_rsp_valid = 1'b0;
  endtask

  // SEQUENCE
  initial begin
    repeat (RESET_EDGES) @(negedge clk);
    rst_n = 1'b1;

    repeat (IDLE_EDGES) @(negedge clk);

    for (int index = 0; index < TRAFFIC_EDGES; index++) begin
      traffic_edge(index);
      @(negedge clk);
    end
    idle_inputs();
    repeat (40) @(negedge clk);

    if (!unknown_at_start)
      $display("four-state: FAIL fb_ready and l2_req_valid were known after edge 1, before the reset could reach them, so the registers did not start unknown");
    else if (unknown_control == 0 && unknown_payload == 0 && handshakes > 0)
      $display("four-state: PASS %0d edges sampled after A + 2, control outputs fb_ready and l2_req_valid never X or Z, line and tag known at every valid (%0d blocks accepted, %0d requests)",
               checked, accepted_blocks, handshakes);
    else if (handshakes == 0 && unknown_control == 0 && unknown_payload == 0)
      $display("four-state: FAIL no request was made in %0d edges of traffic, so the request outputs were not exercised", TRAFFIC_EDGES);
    else
      $display("four-state: FAIL %0d of %0d sampled edges with an unknown control output, %0d with an unknown line or tag at a valid, first %s",
               unknown_control, checked, unknown_payload, first_fault);
    $finish;
  end

endmodule
