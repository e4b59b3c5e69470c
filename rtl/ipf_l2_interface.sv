// Two-entry L2 output buffer, response register and packet decode.
module ipf_l2_interface
  import ipf_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  // L2 ports
  output logic l2_req_valid,
  input  logic l2_req_ready,
  output line_t l2_req_line,
  output logic [TAG_BITS-1:0] l2_req_tag,
  input  logic l2_rsp_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] l2_rsp_data,          // the packet format ignores bits [61:60] and [55:6]
  /* verilator lint_on UNUSEDSIGNAL */
  // queue head and the tag it would take
  input  candidate_t head,                  // valid when the head may be issued
  input  logic [TAG_BITS-1:0] free_tag,
  output logic issue,
  // request accepted at the previous edge
  output candidate_t accepted,
  output logic [TAG_BITS-1:0] accepted_tag,
  // decoded packets
  output logic completion_valid,
  output logic [TAG_BITS-1:0] completion_tag,
  output logic config_write,
  output logic [3:0] config_register,
  output logic [5:0] config_data
);

  localparam logic [1:0] PACKET_COMPLETION = 2'd0;
  localparam logic [1:0] PACKET_CONFIG = 2'd1;

  typedef struct packed {
    line_t line;
    logic from_table;
    logic [2:0] distance;
    location_t location;
    logic useful;
    logic [TAG_BITS-1:0] tag;
  } slot_t;

  slot_t loaded;
  slot_t slot [2];
  slot_t popped;
  logic read_pointer;
  logic write_pointer;
  logic nonempty;                           // one or two requests held
  logic full;                               // two requests held
  logic handshake;
  logic handshake_seen;                     // handshake at the previous edge
  logic response_valid;
  logic [1:0] response_kind;
  logic [3:0] response_register;
  logic [5:0] response_value;

  // BUFFER LOAD
  // The load depends on registered state only, so the queue head, its count and
  // the tags never wait for l2_req_ready.
  assign issue = head.valid & ~full;

  always_comb begin
    loaded.line = head.line;
    loaded.from_table = head.from_table;
    loaded.distance = head.distance;
    loaded.location = head.location;
    loaded.useful = head.useful;
    loaded.tag = free_tag;
  end

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic slot_clock;
    slot_t value;

    ipf_clock_gate u_clock_gate (
      .clk(clk),
      .enable((issue && write_pointer == 1'(s)) | rst),
      .scan_en(scan_en),
      .gclk(slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      value <= loaded;
    end

    assign slot[s] = value;
  end

  // BUFFER POINTERS
  // The count is kept as two flags, so that l2_req_valid comes straight from a
  // flop. l2_req_ready reaches only these flags, the read pointer and handshake_seen.
  assign l2_req_valid = nonempty & ~rst;
  assign handshake = l2_req_valid & l2_req_ready;

  always_ff @(posedge clk) begin
    read_pointer <= read_pointer ^ handshake;
    write_pointer <= write_pointer ^ issue;
    nonempty <= issue | full | (nonempty & ~handshake);
    full <= (full | issue) & nonempty & ~handshake;
    handshake_seen <= handshake;
    if (rst) begin
      read_pointer <= 1'b0;
      write_pointer <= 1'b0;
      nonempty <= 1'b0;
      full <= 1'b0;
      handshake_seen <= 1'b0;
    end
  end

  assign l2_req_line = slot[read_pointer].line;
  assign l2_req_tag = slot[read_pointer].tag;

  // ACCEPTED REQUEST
  // The slot popped at the previous edge keeps its request for this cycle, since
  // a load at the edge of a pop goes to the other slot.
  assign popped = slot[~read_pointer];

  always_comb begin
    accepted.valid = handshake_seen;
    accepted.line = popped.line;
    accepted.from_table = popped.from_table;
    accepted.distance = popped.distance;
    accepted.location = popped.location;
    accepted.useful = popped.useful;
  end

  assign accepted_tag = popped.tag;

  // RESPONSE REGISTER
  always_ff @(posedge clk) begin
    response_valid <= l2_rsp_valid;
    response_kind <= l2_rsp_data[63:62];
    response_register <= l2_rsp_data[59:56];
    response_value <= l2_rsp_data[5:0];
    if (rst) begin
      response_valid <= 1'b0;
    end
  end

  // PACKET DECODE
  assign completion_tag = response_value[TAG_BITS-1:0];
  assign completion_valid = response_valid && response_kind == PACKET_COMPLETION;
  assign config_write = response_valid && response_kind == PACKET_CONFIG;
  assign config_register = response_register;
  assign config_data = response_value;

endmodule
