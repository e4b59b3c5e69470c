// Front end of the prefetcher, from the fetch and event ports to the candidate registers.
module ipf_front
  import ipf_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  // fetch port
  input  logic [1:0] fb_valid,
  input  logic [ADDR_BITS-1:0] fb_addr_0,
  input  logic [ADDR_BITS-1:0] fb_addr_1,
  output logic fb_ready,
  // I-cache events
  input  logic [1:0] ic_valid,
  input  logic [1:0] ic_kind,
  input  line_t ic_line_0,
  input  line_t ic_line_1,
  output logic [1:0] event_valid,
  output logic [1:0] event_kind,
  output line_t [1:0] event_line,
  // configuration and sequential depth
  input  config_t config_value,
  input  logic [3:0] depth,
  input  useful_request_t [RECORD_MACROS-1:0] useful_request,
  output candidate_t [CANDIDATES-1:0] candidate_next,
  // admission, for the sequential unit's refusals
  input  logic [CANDIDATES-1:0] room,
  input  logic [CANDIDATES-1:0] sequential_room,
  input  candidate_t [CANDIDATES-1:0] pending,
  input  logic [CANDIDATES-1:0] pending_allocated,
  output logic clear_active,
  output logic [ROW_BITS-1:0] clear_row
);

  logic [1:0] fetch_valid;
  line_t [1:0] fetch_line;

  // lookups and bank results
  logic [BANKS-1:0] lookup_valid;
  logic [BANKS-1:0][LINE_BITS-3:0] lookup_line;
  logic [BANKS-1:0] result_valid;
  line_t [BANKS-1:0] result_line;
  logic [BANKS-1:0] result_hit;
  line_t [BANKS-1:0] result_target;
  logic [BANKS-1:0][1:0] result_way;
  logic [BANKS-1:0] result_useful;
  logic [BANKS-1:0] result_trained;
  logic [BANKS-1:0][ROW_BITS-1:0] result_row;
  logic [1:0] answer_hit;
  line_t [1:0] answer_target;
  logic [1:0][9:0] answer_set;
  logic [1:0][1:0] answer_way;
  logic [1:0] answer_useful;

  // training and table access
  logic train_request;
  logic train_urgent;
  logic train_write;
  logic [1:0] train_bank;
  logic [ROW_BITS-1:0] train_row;
  logic train_grant;
  logic [BANKS-1:0][WAYS-1:0][63:0] read_data;
  logic [BANKS-1:0] table_access;
  logic table_write;
  logic [ROW_BITS-1:0] table_row;
  logic [WAYS-1:0] table_write_enable;
  logic [WAYS-1:0][63:0] table_write_data;

  // sequential proposals
  logic [CANDIDATES-1:0] proposal_valid;
  line_t [CANDIDATES-1:0] proposal_line;
  logic [CANDIDATES-1:0][2:0] proposal_distance;
  logic [CANDIDATES-1:0] sequential_slot;
  logic [CANDIDATES-1:0] proposal_dropped;

  // LOOKUP
  ipf_lookup u_lookup (
    .clk(clk),
    .rst(rst),
    .fb_valid(fb_valid),
    .fb_line_0(fb_addr_0[ADDR_BITS-1:6]),
    .fb_line_1(fb_addr_1[ADDR_BITS-1:6]),
    .fb_ready(fb_ready),
    .fetch_valid(fetch_valid),
    .fetch_line(fetch_line),
    .lookup_valid(lookup_valid),
    .lookup_line(lookup_line),
    .result_valid(result_valid),
    .result_line(result_line),
    .result_hit(result_hit),
    .result_target(result_target),
    .result_way(result_way),
    .result_useful(result_useful),
    .result_trained(result_trained),
    .answer_hit(answer_hit),
    .answer_target(answer_target),
    .answer_set(answer_set),
    .answer_way(answer_way),
    .answer_useful(answer_useful),
    .train_request(train_request),
    .train_urgent(train_urgent),
    .train_write(train_write),
    .train_bank(train_bank),
    .train_row(train_row),
    .train_grant(train_grant),
    .threshold(config_value.threshold)
  );

  // TABLE BANKS
  ipf_table_bank #(.BANK(2'd0)) u_bank_0 (
    .clk(clk),
    .rst(rst),
    .lookup_valid(lookup_valid[0]),
    .lookup_line(lookup_line[0]),
    .access(table_access[0]),
    .write(table_write),
    .access_row(table_row),
    .write_enable(table_write_enable),
    .write_data(table_write_data),
    .threshold(config_value.threshold),
    .train_bank(train_bank),
    .train_row(train_row),
    .read_data(read_data[0]),
    .result_valid(result_valid[0]),
    .result_line(result_line[0]),
    .result_hit(result_hit[0]),
    .result_target(result_target[0]),
    .result_way(result_way[0]),
    .result_useful(result_useful[0]),
    .result_trained(result_trained[0])
  );

  ipf_table_bank #(.BANK(2'd1)) u_bank_1 (
    .clk(clk),
    .rst(rst),
    .lookup_valid(lookup_valid[1]),
    .lookup_line(lookup_line[1]),
    .access(table_access[1]),
    .write(table_write),
    .access_row(table_row),
    .write_enable(table_write_enable),
    .write_data(table_write_data),
    .threshold(config_value.threshold),
    .train_bank(train_bank),
    .train_row(train_row),
    .read_data(read_data[1]),
    .result_valid(result_valid[1]),
    .result_line(result_line[1]),
    .result_hit(result_hit[1]),
    .result_target(result_target[1]),
    .result_way(result_way[1]),
    .result_useful(result_useful[1]),
    .result_trained(result_trained[1])
  );

  ipf_table_bank #(.BANK(2'd2)) u_bank_2 (
    .clk(clk),
    .rst(rst),
    .lookup_valid(lookup_valid[2]),
    .lookup_line(lookup_line[2]),
    .access(table_access[2]),
    .write(table_write),
    .access_row(table_row),
    .write_enable(table_write_enable),
    .write_data(table_write_data),
    .threshold(config_value.threshold),
    .train_bank(train_bank),
    .train_row(train_row),
    .read_data(read_data[2]),
    .result_valid(result_valid[2]),
    .result_line(result_line[2]),
    .result_hit(result_hit[2]),
    .result_target(result_target[2]),
    .result_way(result_way[2]),
    .result_useful(result_useful[2]),
    .result_trained(result_trained[2])
  );

  ipf_table_bank #(.BANK(2'd3)) u_bank_3 (
    .clk(clk),
    .rst(rst),
    .lookup_valid(lookup_valid[3]),
    .lookup_line(lookup_line[3]),
    .access(table_access[3]),
    .write(table_write),
    .access_row(table_row),
    .write_enable(table_write_enable),
    .write_data(table_write_data),
    .threshold(config_value.threshold),
    .train_bank(train_bank),
    .train_row(train_row),
    .read_data(read_data[3]),
    .result_valid(result_valid[3]),
    .result_line(result_line[3]),
    .result_hit(result_hit[3]),
    .result_target(result_target[3]),
    .result_way(result_way[3]),
    .result_useful(result_useful[3]),
    .result_trained(result_trained[3])
  );

  // SEQUENTIAL UNIT
  ipf_sequential u_sequential (
    .clk(clk),
    .rst(rst),
    .fetch_valid(fetch_valid),
    .fetch_line(fetch_line),
    .depth(depth),
    .sequential_enable(config_value.sequential_enable),
    .proposal_valid(proposal_valid),
    .proposal_line(proposal_line),
    .proposal_distance(proposal_distance),
    .sequential_slot(sequential_slot),
    .proposal_dropped(proposal_dropped),
    .room(room),
    .sequential_room(sequential_room),
    .pending(pending),
    .pending_allocated(pending_allocated)
  );

  // CANDIDATE STAGE
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      result_row[b] = result_line[b][ROW_BITS+1:2];
    end
  end

  ipf_candidate u_candidate (
    .table_enable(config_value.table_enable),
    .bank_hit(result_hit),
    .bank_target(result_target),
    .bank_row(result_row),
    .bank_way(result_way),
    .bank_useful(result_useful),
    .answer_hit(answer_hit),
    .answer_target(answer_target),
    .answer_set(answer_set),
    .answer_way(answer_way),
    .answer_useful(answer_useful),
    .proposal_valid(proposal_valid),
    .proposal_line(proposal_line),
    .proposal_distance(proposal_distance),
    .candidate_next(candidate_next),
    .sequential_slot(sequential_slot),
    .proposal_dropped(proposal_dropped)
  );

  // TRAINING
  ipf_training u_training (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .ic_valid(ic_valid),
    .ic_kind(ic_kind),
    .ic_line_0(ic_line_0),
    .ic_line_1(ic_line_1),
    .event_valid(event_valid),
    .event_kind(event_kind),
    .event_line(event_line),
    .fetch_valid(fetch_valid),
    .fetch_line(fetch_line),
    .training_enable(config_value.training_enable),
    .useful_request(useful_request),
    .train_request(train_request),
    .train_urgent(train_urgent),
    .train_write(train_write),
    .train_bank(train_bank),
    .train_row(train_row),
    .train_grant(train_grant),
    .read_data(read_data),
    .table_access(table_access),
    .table_write(table_write),
    .table_row(table_row),
    .table_write_enable(table_write_enable),
    .table_write_data(table_write_data),
    .clear_active(clear_active),
    .clear_row(clear_row)
  );

endmodule
