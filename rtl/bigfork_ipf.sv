// Bigfork-IPF instruction prefetcher, top level.
module bigfork_ipf
  import ipf_pkg::*;
#(
  parameter int FILTER_ENTRIES = 24
) (
  input  logic clk,
  input  logic rst_n,
  // fetch stream
  input  logic [1:0] fb_valid,
  input  logic [47:0] fb_addr_0,
  input  logic [47:0] fb_addr_1,
  output logic fb_ready,
  // I-cache events
  input  logic [1:0] ic_valid,
  input  logic [1:0] ic_kind,
  input  logic [41:0] ic_line_0,
  input  logic [41:0] ic_line_1,
  // L2 requests and responses
  output logic l2_req_valid,
  input  logic l2_req_ready,
  output logic [41:0] l2_req_line,
  output logic [4:0] l2_req_tag,
  input  logic l2_rsp_valid,
  input  logic [63:0] l2_rsp_data,
  // scan
  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0] scan_in,               // chains are stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0] scan_out
);

  logic rst;
  logic [1:0] event_valid;
  logic [1:0] event_kind;
  line_t [1:0] event_line;
  config_t config_value;
  logic [5:0] seq_limit_next;
  logic [3:0] depth;
  useful_request_t [RECORD_MACROS-1:0] useful_request;
  candidate_t [CANDIDATES-1:0] candidate_next;
  logic clear_active;
  logic [ROW_BITS-1:0] clear_row;
  candidate_t [CANDIDATES-1:0] pending;
  logic [CANDIDATES-1:0] pending_allocated;
  logic [CANDIDATES-1:0][CANDIDATES-1:0] pending_select;
  logic [CANDIDATES-1:0] room;
  logic [CANDIDATES-1:0] sequential_room;
  candidate_t head;
  logic [TAG_BITS-1:0] free_tag;
  logic issue;
  candidate_t accepted;
  logic [TAG_BITS-1:0] accepted_tag;
  logic completion_valid;
  logic [TAG_BITS-1:0] completion_tag;
  logic config_write;
  logic [3:0] config_register;
  logic [5:0] config_data;
  logic depth_write;
  logic [3:0] depth_value;

  assign scan_out = '0;

  // RESET
  ipf_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .rst(rst)
  );

  // FRONT END
  ipf_front u_front (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .fb_valid(fb_valid),
    .fb_addr_0(fb_addr_0),
    .fb_addr_1(fb_addr_1),
    .fb_ready(fb_ready),
    .ic_valid(ic_valid),
    .ic_kind(ic_kind),
    .ic_line_0(ic_line_0),
    .ic_line_1(ic_line_1),
    .event_valid(event_valid),
    .event_kind(event_kind),
    .event_line(event_line),
    .config_value(config_value),
    .depth(depth),
    .useful_request(useful_request),
    .candidate_next(candidate_next),
    .room(room),
    .sequential_room(sequential_room),
    .pending(pending),
    .pending_allocated(pending_allocated),
    .clear_active(clear_active),
    .clear_row(clear_row)
  );

  // FILTER AND QUEUE
  ipf_filter #(
    .FILTER_ENTRIES(FILTER_ENTRIES)
  ) u_filter (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .candidate_next(candidate_next),
    .room(room),
    .sequential_room(sequential_room),
    .pending(pending),
    .pending_allocated(pending_allocated),
    .pending_select(pending_select)
  );

  ipf_prefetch_queue u_queue (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .seq_limit_next(seq_limit_next),
    .clear_active(clear_active),
    .room(room),
    .sequential_room(sequential_room),
    .pending(pending),
    .pending_allocated(pending_allocated),
    .pending_select(pending_select),
    .head(head),
    .free_tag(free_tag),
    .issue(issue),
    .accepted_valid(accepted.valid),
    .accepted_tag(accepted_tag),
    .completion_valid(completion_valid),
    .completion_tag(completion_tag)
  );

  // L2 PORTS
  ipf_l2_interface u_l2 (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .l2_req_valid(l2_req_valid),
    .l2_req_ready(l2_req_ready),
    .l2_req_line(l2_req_line),
    .l2_req_tag(l2_req_tag),
    .l2_rsp_valid(l2_rsp_valid),
    .l2_rsp_data(l2_rsp_data),
    .head(head),
    .free_tag(free_tag),
    .issue(issue),
    .accepted(accepted),
    .accepted_tag(accepted_tag),
    .completion_valid(completion_valid),
    .completion_tag(completion_tag),
    .config_write(config_write),
    .config_register(config_register),
    .config_data(config_data)
  );

  // CONFIGURATION
  ipf_config u_config (
    .clk(clk),
    .rst(rst),
    .write_valid(config_write),
    .write_register(config_register),
    .write_value(config_data),
    .config_value(config_value),
    .seq_limit_next(seq_limit_next),
    .depth_write(depth_write),
    .depth_value(depth_value)
  );

  // USEFULNESS TRACKER
  ipf_usefulness u_usefulness (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .event_valid(event_valid),
    .event_kind(event_kind),
    .event_line(event_line),
    .accepted(accepted),
    .clear_active(clear_active),
    .clear_row(clear_row),
    .adaptive_enable(config_value.adaptive_enable),
    .depth_write(depth_write),
    .depth_value(depth_value),
    .depth(depth),
    .useful_request(useful_request)
  );

endmodule
