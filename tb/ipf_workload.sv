class ipf_workload;

  typedef bit [41:0] line_t;

  typedef struct {
    line_t start;
    int length;
    int primary;
    int secondary;
    int loops;
  } region_t;

  region_t regions [$];
  longint unsigned state;
  int span;
  int phase_base;
  int lines_in_phase;
  int phase_lines;
  int current;
  int offset;
  int loops_left;

  function new(longint unsigned seed, int count, int window, int phase_length);
    line_t code;
    state = seed ^ 64'h9E37_79B9_7F4A_7C15;
    if (state == 0) state = 1;
    span = window;
    phase_lines = phase_length;
    code = {13'h0A5B, 29'h0000_0000} | line_t'(below(1 << 20)) << 6;
    for (int i = 0; i < count; i++) begin
      region_t region;
      region.start = code + line_t'(below(8));
      region.length = 3 + below(10);
      region.primary = 1 + below(span - 1);
      region.secondary = 1 + below(span - 1);
      region.loops = (below(100) < 3) ? 1 + below(2) : 0;
      regions.push_back(region);
      code = code + line_t'(region.length + 8 + below(24));
    end
    phase_base = 0;
    lines_in_phase = 0;
    current = 0;
    offset = 0;
    loops_left = regions[0].loops;
  endfunction

  function longint unsigned next64();
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  function int below(int limit);
    return int'(next64() % longint'(limit));
  endfunction

  // Most region exits take the same branch, so the same discontinuities repeat and train the table.
  function line_t next_line();
    line_t line;
    int step;
    line = regions[current].start + line_t'(offset);
    offset++;
    lines_in_phase++;
    if (offset >= regions[current].length) begin
      offset = 0;
      if (loops_left > 0) begin
        loops_left--;
      end else begin
        step = (below(100) < 85) ? regions[current].primary : regions[current].secondary;
        if (lines_in_phase >= phase_lines) begin
          lines_in_phase = 0;
          phase_base = (phase_base + span / 4) % regions.size();
        end
        current = (phase_base + ((current - phase_base + regions.size() + step) % span)) % regions.size();
        loops_left = regions[current].loops;
      end
    end
    return line;
  endfunction

endclass
