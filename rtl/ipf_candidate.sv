// Candidate stage that fills four slots with table targets, then sequential lines.
module ipf_candidate
  import ipf_pkg::*;
(
  input  logic table_enable,
  // bank result registers, bank b in index b
  input  logic [BANKS-1:0] bank_hit,
  input  line_t [BANKS-1:0] bank_target,
  input  logic [BANKS-1:0][ROW_BITS-1:0] bank_row,
  input  logic [BANKS-1:0][1:0] bank_way,
  input  logic [BANKS-1:0] bank_useful,
  // recent-lookup buffer answers
  input  logic [1:0] answer_hit,
  input  line_t [1:0] answer_target,
  input  logic [1:0][9:0] answer_set,
  input  logic [1:0][1:0] answer_way,
  input  logic [1:0] answer_useful,
  // sequential proposals, ascending
  input  logic [CANDIDATES-1:0] proposal_valid,
  input  line_t [CANDIDATES-1:0] proposal_line,
  input  logic [CANDIDATES-1:0][2:0] proposal_distance,
  output candidate_t [CANDIDATES-1:0] candidate_next,
  // what the sequential unit needs to know of its proposals
  output logic [CANDIDATES-1:0] sequential_slot,    // slot s takes a sequential line
  output logic [CANDIDATES-1:0] proposal_dropped    // proposal i finds no slot
);

  localparam int TARGETS = BANKS + 2;

  candidate_t [TARGETS-1:0] target;
  candidate_t [CANDIDATES-1:0] proposal;
  logic [CANDIDATES-1:0][TARGETS-1:0] target_select;
  logic [CANDIDATES-1:0][CANDIDATES-1:0] proposal_select;
  logic [2:0] rank [TARGETS];
  logic [2:0] target_count;

  // SOURCES
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      target[b].valid = table_enable & bank_hit[b];
      target[b].line = bank_target[b];
      target[b].from_table = 1'b1;
      target[b].distance = '0;
      target[b].location.bank = b[1:0];
      target[b].location.row = bank_row[b];
      target[b].location.way = bank_way[b];
      target[b].useful = bank_useful[b];
    end

    for (int k = 0; k < 2; k++) begin
      target[BANKS+k].valid = table_enable & answer_hit[k];
      target[BANKS+k].line = answer_target[k];
      target[BANKS+k].from_table = 1'b1;
      target[BANKS+k].distance = '0;
      target[BANKS+k].location.bank = answer_set[k][1:0];
      target[BANKS+k].location.row = answer_set[k][9:2];
      target[BANKS+k].location.way = answer_way[k];
      target[BANKS+k].useful = answer_useful[k];
    end

    for (int i = 0; i < CANDIDATES; i++) begin
      proposal[i].valid = proposal_valid[i];
      proposal[i].line = proposal_line[i];
      proposal[i].from_table = 1'b0;
      proposal[i].distance = proposal_distance[i];
      proposal[i].location = '0;
      proposal[i].useful = 1'b0;
    end
  end

  // SLOT ORDER
  // Targets are ranked by bank, a buffer answer after the bank result of its own bank and
  // answer 0 before answer 1. Each rank counts the valid targets that come before it.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      rank[b] = '0;
      for (int c = 0; c < b; c++) begin
        rank[b] = rank[b] + {2'd0, target[c].valid};
      end
      for (int k = 0; k < 2; k++) begin
        rank[b] = rank[b]
                + {2'd0, target[BANKS+k].valid & (target[BANKS+k].location.bank < b[1:0])};
      end
    end

    for (int k = 0; k < 2; k++) begin
      rank[BANKS+k] = '0;
      for (int c = 0; c < BANKS; c++) begin
        rank[BANKS+k] = rank[BANKS+k]
                      + {2'd0, target[c].valid & (c[1:0] <= target[BANKS+k].location.bank)};
      end
    end
    rank[BANKS] = rank[BANKS]
                + {2'd0, target[BANKS+1].valid
                         & (target[BANKS+1].location.bank < target[BANKS].location.bank)};
    rank[BANKS+1] = rank[BANKS+1]
                  + {2'd0, target[BANKS].valid
                           & (target[BANKS].location.bank <= target[BANKS+1].location.bank)};

    target_count = '0;
    for (int t = 0; t < TARGETS; t++) begin
      target_count = target_count + {2'd0, target[t].valid};
      for (int s = 0; s < CANDIDATES; s++) begin
        target_select[s][t] = target[t].valid & (rank[t] == s[2:0]);
      end
    end

    for (int s = 0; s < CANDIDATES; s++) begin
      for (int i = 0; i < CANDIDATES; i++) begin
        proposal_select[s][i] = {1'b0, target_count} + i[3:0] == s[3:0];
      end
    end
  end

  // SEQUENTIAL PLACES
  always_comb begin
    for (int s = 0; s < CANDIDATES; s++) begin
      sequential_slot[s] = 1'b0;
      for (int i = 0; i < CANDIDATES; i++) begin
        sequential_slot[s] = sequential_slot[s] | (proposal_select[s][i] & proposal_valid[i]);
      end
    end
    for (int i = 0; i < CANDIDATES; i++) begin
      proposal_dropped[i] = proposal_valid[i] & ({1'b0, target_count} + i[3:0] >= 4'(CANDIDATES));
    end
  end

  // SLOT FILL
  always_comb begin
    for (int s = 0; s < CANDIDATES; s++) begin
      candidate_next[s] = '0;
      for (int t = 0; t < TARGETS; t++) begin
        candidate_next[s] = candidate_next[s]
                          | ({$bits(candidate_t){target_select[s][t]}} & target[t]);
      end
      for (int i = 0; i < CANDIDATES; i++) begin
        candidate_next[s] = candidate_next[s]
                          | ({$bits(candidate_t){proposal_select[s][i]}} & proposal[i]);
      end
    end
  end

endmodule
