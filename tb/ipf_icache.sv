class ipf_icache;

  typedef bit [41:0] line_t;

  localparam int SETS = 1024;

  line_t tags [SETS];
  bit valid [SETS];
  bit prefetched [SETS];
  longint misses;
  longint first_hits;

  function new();
    for (int i = 0; i < SETS; i++) begin
      tags[i] = '0;
      valid[i] = 0;
      prefetched[i] = 0;
    end
    misses = 0;
    first_hits = 0;
  endfunction

  // returns 1 when the access produces an event; kind 0 demand miss, 1 first hit on a prefetched line
  function bit access(line_t line, output bit kind);
    int index;
    index = int'(line[9:0]);
    kind = 0;
    if (valid[index] && tags[index] == line) begin
      if (!prefetched[index]) return 0;
      prefetched[index] = 0;
      kind = 1;
      first_hits++;
      return 1;
    end
    valid[index] = 1;
    tags[index] = line;
    prefetched[index] = 0;
    misses++;
    return 1;
  endfunction

  function void fill(line_t line);
    int index;
    index = int'(line[9:0]);
    if (valid[index] && tags[index] == line) return;
    valid[index] = 1;
    tags[index] = line;
    prefetched[index] = 1;
  endfunction

endclass
