// Scan shift of every chain of a stitched bigfork_ipf netlist.
`timescale 1ns/1ps
module scan_shift_tb;

  localparam real HALF_PERIOD = 5.0;       // 100 MHz shift clock
  localparam int CHAINS = 8;
  localparam int MARGIN = 16;

  // The generated part gives LONGEST, set_lengths and probe_flops for the netlist under test.
  int chain_length [CHAINS];
  `include "scan_chains.svh"

  // STREAM
  // A walking one in zeros and a walking zero in ones, then a pseudo-random run that fills every chain.
  // Shifting goes on until the last random bit has left the longest chain.
  localparam int WALKS = 4 * MARGIN + 2;
  localparam int PROBE = WALKS + LONGEST + 2 * MARGIN;
  localparam int EDGES = PROBE + LONGEST;

  bit stream [CHAINS][EDGES];

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  bigfork_ipf dut (
    .clk(clk),
    .rst_n(1'b1),
    .fb_valid(2'b00),
    .fb_addr_0(48'd0),
    .fb_addr_1(48'd0),
    .fb_ready(),
    .ic_valid(2'b00),
    .ic_kind(2'b00),
    .ic_line_0(42'd0),
    .ic_line_1(42'd0),
    .l2_req_valid(),
    .l2_req_ready(1'b0),
    .l2_req_line(),
    .l2_req_tag(),
    .l2_rsp_valid(1'b0),
    .l2_rsp_data(64'd0),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(HALF_PERIOD) clk = ~clk;

  // EXPECTED BITS
  // Every SDFH inverts from SI to QN. At sample j, taken after edge j - 1, the flop at position p holds
  // bit j - 1 - p inverted p + 1 times, and scan_out shows bit j - L inverted L times.
  function automatic logic held_bit(int chain, int position, int sample);
    return stream[chain][sample - 1 - position] ^ ~position[0];
  endfunction

  function automatic logic out_bit(int chain, int sample);
    return stream[chain][sample - chain_length[chain]] ^ chain_length[chain][0];
  endfunction

  int out_checked = 0;
  int out_faults = 0;
  int probe_checked = 0;
  int probe_faults = 0;
  string faults [$];

  task automatic check_flop(int chain, int position, int sample, logic value, string name);
    probe_checked++;
    if (value !== held_bit(chain, position, sample)) begin
      probe_faults++;
      if (faults.size() < 5)
        faults.push_back($sformatf("chain %0d position %0d (%s) holds %b", chain, position, name, value));
    end
  endtask

  task automatic check_outputs(int sample);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (sample >= chain_length[chain]) begin
        out_checked++;
        if (scan_out[chain] !== out_bit(chain, sample)) begin
          out_faults++;
          if (faults.size() < 5)
            faults.push_back($sformatf("scan_out[%0d] is %b at sample %0d, expected %b", chain, scan_out[chain],
                                       sample, out_bit(chain, sample)));
        end
      end
    end
  endtask

  // SEQUENCE
  integer seed = 11;
  initial begin
    set_lengths();
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int index = 0; index < EDGES; index++) begin
        if (index < 2 * MARGIN + 1)
          stream[chain][index] = (index == MARGIN);
        else if (index < WALKS)
          stream[chain][index] = (index != 3 * MARGIN + 1);
        else
          stream[chain][index] = (index < PROBE) && ($random(seed) % 2 != 0);
      end
    end

    for (int sample = 0; sample < EDGES; sample++) begin
      @(negedge clk);
      check_outputs(sample);
      if (sample == PROBE)
        probe_flops(sample);
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = stream[chain][sample];
    end

    if (out_faults == 0 && probe_faults == 0 && out_checked > 0)
      $display("scan-shift: PASS %0d bits at scan_out after each chain's listed length with its polarity, %0d flops hold their expected bit",
               out_checked, probe_checked);
    else
      $display("scan-shift: FAIL %0d of %0d bits wrong at scan_out, %0d of %0d flops wrong: %s",
               out_faults, out_checked, probe_faults, probe_checked, faults[0]);
    foreach (faults[index])
      $display("scan-shift fault: %s", faults[index]);
    $finish;
  end

endmodule
