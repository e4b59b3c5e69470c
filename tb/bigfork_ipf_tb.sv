`timescale 1ns/1ps

module bigfork_ipf_tb;

  // PARAMETERS AND TYPES

  localparam int FILTER_ENTRIES = 24;
  localparam int HIT_LATENCY = 6;
  localparam int ADMIT_EDGES = 4;
  localparam int OUTPUT_ENTRIES = 2;
  localparam int TAGS = 32;
  localparam int CLEAR_CYCLES = 256;
  localparam int WINDOW_DELAY = 500;
  localparam int WINDOW_EDGES = 10000;
  localparam int FETCH_LAG = 40;          // predictor lead over instruction fetch, in cycles
  localparam int CONFIG_SETTLE = 16;
  localparam int MAX_FAILS = 8;

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;

  localparam int L2_FIXED = 0;
  localparam int L2_WORKLOAD = 1;
  localparam int L2_HOLD = 2;
  localparam int L2_RANDOM = 3;

  localparam bit MISS = 1'b0;
  localparam bit FIRST_HIT = 1'b1;

  typedef bit [41:0] line_t;

  typedef struct {
    bit [1:0] valid;
    line_t line0;
    line_t line1;
    bit hold;
    bit decoy;                           // invalid lanes carry their line instead of noise
  } fetch_beat_t;

  typedef struct {
    bit [1:0] valid;
    bit [1:0] kind;
    line_t line0;
    line_t line1;
    bit decoy;
  } event_beat_t;

  typedef struct {
    longint due;
    bit [4:0] tag;
  } completion_t;

  typedef struct {
    longint at;
    longint first;
    line_t line;
    bit [4:0] tag;
  } request_t;

  typedef struct {
    longint due;
    line_t line;
  } access_t;

  // DESIGN UNDER TEST

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic dut_rst_n;                      // rst_n as the block's synchronizer resolves it
  logic rst_n_sampled = 1'b0;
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
    .rst_n(dut_rst_n),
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

  // CLOCK

  real period_ns = 1.0417;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns - period_ns / 2.0) clk = 1'b0;
    end
  end

  // RANDOM NUMBERS

  longint unsigned rng = 64'h2545_F491_4F6C_DD1D;

  function automatic longint unsigned random64();
    rng ^= rng << 13;
    rng ^= rng >> 7;
    rng ^= rng << 17;
    return rng;
  endfunction

  function automatic int below(int limit);
    return int'(random64() % longint'(limit));
  endfunction

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  // BENCH STATE

  ipf_model model;
  ipf_workload generator;
  ipf_icache icache;

  string test_name = "";
  int seed = 1;
  bit verbose = 0;
  longint max_edges = 20000;

  longint edge_index = 0;
  bit rst_drive = 1'b0;
  int fail_count = 0;
  bit finishing = 0;

  fetch_beat_t fetch_queue [$];
  event_beat_t event_queue [$];
  bit [63:0] packet_queue [$];
  completion_t completions [$];
  bit [4:0] held_tags [$];
  line_t held_lines [$];
  access_t accesses [$];

  int ready_mode = READY_HIGH;
  int ready_percent = 100;
  bit ready_once = 0;
  int l2_mode = L2_FIXED;
  int l2_latency = 12;
  int l2_latency_min = 1;
  int l2_latency_max = 200;
  longint l2_handshakes = 0;

  bit workload_on = 0;
  bit random_on = 0;

  // port observations
  request_t requests [$];
  line_t tag_line [TAGS];
  bit [31:0] outstanding = '0;
  longint freed_edge [TAGS];
  longint last_issue [line_t];
  longint issue_count = 0;
  longint reset_a = -1;
  longint reset_r = -1;
  int release_delay = 0;                // +reset_sync_late: the internal reset ends at R+2

  // LATE RESET RELEASE
  // A rising rst_n that the first synchronizer stage resolves one edge late is modelled by
  // showing the block the rise one edge later. Assertion is never delayed.
  always @(posedge clk) begin
    rst_n_sampled <= rst_n;
  end

  assign dut_rst_n = (release_delay != 0) ? (rst_n & rst_n_sampled) : rst_n;
  longint first_reset_a = -1;
  bit rst_prev = 1'b1;
  bit prev_valid = 0;
  bit prev_ready = 0;
  line_t prev_line = '0;
  bit [4:0] prev_tag = '0;
  longint presented_first = 0;
  longint last_accept_edge = -1000;
  longint last_event_edge = -1000;
  bit last_req_valid = 0;
  longint accepted_blocks = 0;

  // steady-window figures
  longint window_start = -1;
  longint window_blocks = 0;
  longint window_requests = 0;

  // FAILURES AND END OF RUN

  function automatic void bench_fail(string text);
    fail_count++;
    $display("BENCH FAIL edge %0d: %s", edge_index, text);
    if (fail_count >= MAX_FAILS) finishing = 1;
  endfunction

  function automatic string line_list(line_t lines [$]);
    string text;
    text = "{";
    foreach (lines[i]) begin
      if (i == 12) begin
        text = {text, $sformatf(" ... %0d in all", lines.size())};
        break;
      end
      text = {text, (i == 0) ? "" : " ", $sformatf("%h", lines[i])};
    end
    return {text, "}"};
  endfunction

  task automatic finish_run();
    if (verbose) begin
      foreach (model.notes[i]) $display("note: %s", model.notes[i]);
      $display("note: %0d edges compared exactly with the model", model.exact_edges);
    end
    if (fail_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d check(s) failed in test %s", fail_count, test_name);
    $finish;
  endtask

  // STIMULUS HELPERS

  function automatic void push_block(line_t line);
    fetch_beat_t beat;
    beat.valid = 2'b01;
    beat.line0 = line;
    beat.line1 = '0;
    beat.hold = 1;
    beat.decoy = 0;
    fetch_queue.push_back(beat);
  endfunction

  function automatic void push_lane1(line_t line);
    fetch_beat_t beat;
    beat.valid = 2'b10;
    beat.line0 = '0;
    beat.line1 = line;
    beat.hold = 1;
    beat.decoy = 0;
    fetch_queue.push_back(beat);
  endfunction

  function automatic void push_pair(line_t line0, line_t line1);
    fetch_beat_t beat;
    beat.valid = 2'b11;
    beat.line0 = line0;
    beat.line1 = line1;
    beat.hold = 1;
    beat.decoy = 0;
    fetch_queue.push_back(beat);
  endfunction

  function automatic void push_fetch_gap(int count);
    fetch_beat_t beat;
    beat.valid = 2'b00;
    beat.line0 = '0;
    beat.line1 = '0;
    beat.hold = 0;
    beat.decoy = 0;
    repeat (count) fetch_queue.push_back(beat);
  endfunction

  function automatic void push_event(bit kind, line_t line);
    event_beat_t beat;
    beat.valid = 2'b01;
    beat.kind = {1'b0, kind};
    beat.line0 = line;
    beat.line1 = '0;
    beat.decoy = 0;
    event_queue.push_back(beat);
  endfunction

  function automatic void push_event_pair(bit kind0, line_t line0, bit kind1, line_t line1);
    event_beat_t beat;
    beat.valid = 2'b11;
    beat.kind = {kind1, kind0};
    beat.line0 = line0;
    beat.line1 = line1;
    beat.decoy = 0;
    event_queue.push_back(beat);
  endfunction

  function automatic void push_event_gap(int count);
    event_beat_t beat;
    beat.valid = 2'b00;
    beat.kind = 2'b00;
    beat.line0 = '0;
    beat.line1 = '0;
    beat.decoy = 0;
    repeat (count) event_queue.push_back(beat);
  endfunction

  function automatic void push_decoy_block(bit [1:0] valid, line_t line0, line_t line1);
    fetch_beat_t beat;
    beat.valid = valid;
    beat.line0 = line0;
    beat.line1 = line1;
    beat.hold = 1;
    beat.decoy = 1;
    fetch_queue.push_back(beat);
  endfunction

  function automatic void push_decoy_event(bit [1:0] valid, bit [1:0] kind, line_t line0, line_t line1);
    event_beat_t beat;
    beat.valid = valid;
    beat.kind = kind;
    beat.line0 = line0;
    beat.line1 = line1;
    beat.decoy = 1;
    event_queue.push_back(beat);
  endfunction

  function automatic bit [63:0] config_packet(int register_index, bit [31:0] value);
    return {2'b01, 2'b00, 4'(register_index), 24'h0, value};
  endfunction

  function automatic void write_config(int register_index, bit [31:0] value);
    packet_queue.push_back(config_packet(register_index, value));
  endfunction

  function automatic bit [63:0] completion_packet(bit [4:0] tag);
    bit [63:0] junk;
    junk = random64();
    return {2'b00, junk[61:5], tag};
  endfunction

  function automatic void schedule_completion(longint due, bit [4:0] tag);
    completion_t entry;
    int position;
    entry.due = due;
    entry.tag = tag;
    position = completions.size();
    while (position > 0 && completions[position - 1].due > due) position--;
    completions.insert(position, entry);
  endfunction

  function automatic void release_held(int count, longint start);
    for (int i = 0; i < count && held_tags.size() > 0; i++) schedule_completion(start + i, held_tags.pop_front());
  endfunction

  function automatic bit [4:0] idle_tag();
    int start;
    start = below(TAGS);
    for (int i = 0; i < TAGS; i++) if (!outstanding[(start + i) % TAGS]) return 5'((start + i) % TAGS);
    return 5'(start);
  endfunction

  line_t fresh_cursor = '0;

  // Lines far apart, with rows, tags and record indices that vary from call to call.
  function automatic line_t fresh_line();
    fresh_cursor = fresh_cursor + 42'h1_0137;
    return {13'(below(8192)), fresh_cursor[28:0]};
  endfunction

  function automatic line_t fresh_in_bank(int bank);
    line_t line;
    line = fresh_line();
    line[1:0] = 2'(bank);
    return line;
  endfunction

  function automatic line_t line_at(int bank, int row, int tag);
    line_t line;
    line = fresh_line();
    line[1:0] = 2'(bank);
    line[9:2] = 8'(row);
    line[28:10] = 19'(tag);
    return line;
  endfunction

  // EDGE PROCESS

  always @(negedge clk) bench_step();

  function automatic void drive_fetch();
    bit [63:0] junk;
    junk = random64();
    fb_addr_0 = junk[47:0];
    junk = random64();
    fb_addr_1 = junk[47:0];
    fb_valid = 2'b00;
    if (fetch_queue.size() == 0) return;
    fb_valid = fetch_queue[0].valid;
    if (fetch_queue[0].valid[0] || fetch_queue[0].decoy) fb_addr_0 = {fetch_queue[0].line0, 6'(below(64))};
    if (fetch_queue[0].valid[1] || fetch_queue[0].decoy) fb_addr_1 = {fetch_queue[0].line1, 6'(below(64))};
  endfunction

  function automatic void drive_events(longint k);
    event_beat_t beat;
    bit [63:0] junk;
    junk = random64();
    ic_line_0 = junk[41:0];
    junk = random64();
    ic_line_1 = junk[41:0];
    ic_kind = 2'(below(4));
    ic_valid = 2'b00;
    if (workload_on) begin
      int lane;
      lane = 0;
      while (lane < 2 && accesses.size() > 0 && accesses[0].due <= k) begin
        access_t fetch_access;
        bit kind;
        fetch_access = accesses.pop_front();
        if (icache.access(fetch_access.line, kind)) begin
          ic_valid[lane] = 1'b1;
          ic_kind[lane] = kind;
          if (lane == 0) ic_line_0 = fetch_access.line;
          else ic_line_1 = fetch_access.line;
          lane++;
        end
      end
      return;
    end
    if (event_queue.size() == 0) return;
    beat = event_queue.pop_front();
    ic_valid = beat.valid;
    if (beat.valid[0] || beat.decoy) begin
      ic_kind[0] = beat.kind[0];
      ic_line_0 = beat.line0;
    end
    if (beat.valid[1] || beat.decoy) begin
      ic_kind[1] = beat.kind[1];
      ic_line_1 = beat.line1;
    end
    if (beat.valid != 0) last_event_edge = k;
  endfunction

  function automatic void drive_response(longint k);
    l2_rsp_valid = 1'b0;
    l2_rsp_data = random64();
    if (packet_queue.size() > 0) begin
      l2_rsp_valid = 1'b1;
      l2_rsp_data = packet_queue.pop_front();
    end else if (completions.size() > 0 && completions[0].due <= k) begin
      completion_t entry;
      entry = completions.pop_front();
      l2_rsp_valid = 1'b1;
      l2_rsp_data = completion_packet(entry.tag);
      if (workload_on) icache.fill(tag_line[entry.tag]);
    end
  endfunction

  function automatic void drive_ready();
    case (ready_mode)
      READY_HIGH: l2_req_ready = 1'b1;
      READY_LOW: l2_req_ready = 1'b0;
      default: l2_req_ready = chance(ready_percent);
    endcase
    if (ready_once) begin
      l2_req_ready = 1'b1;
      ready_once = 0;
    end
  endfunction

  function automatic void bench_step();
    ipf_model::sample_t sample;
    longint k;
    k = edge_index + 1;
    edge_index = k;

    // inputs for edge k
    if (workload_on) feed_workload();
    if (random_on) feed_random(k);
    if (exact_random_on) feed_exact_random();
    rst_n = rst_drive;
    scan_en = 1'b0;
    scan_in = '0;
    drive_fetch();
    drive_events(k);
    drive_response(k);
    drive_ready();

    // what edge k samples
    sample.edge_index = k;
    sample.rst_n = rst_n;
    sample.fb_valid = fb_valid;
    sample.fb_line0 = fb_addr_0[47:6];
    sample.fb_line1 = fb_addr_1[47:6];
    sample.fb_ready = fb_ready;
    sample.ic_valid = ic_valid;
    sample.ic_kind = ic_kind;
    sample.ic_line0 = ic_line_0;
    sample.ic_line1 = ic_line_1;
    sample.req_valid = l2_req_valid;
    sample.req_ready = l2_req_ready;
    sample.req_line = l2_req_line;
    sample.req_tag = l2_req_tag;
    sample.rsp_valid = l2_rsp_valid;
    sample.rsp_data = l2_rsp_data;

    check_ports(k, sample);
    model.step(sample);
    while (model.fails.size() > 0) bench_fail(model.fails.pop_front());
    after_edge(k, sample);
    if (k >= max_edges && !finishing) begin
      bench_fail($sformatf("watchdog: test %s still running after %0d edges", test_name, max_edges));
      finishing = 1;
    end
  endfunction

  // PORT CHECKS

  // last edge of the internal reset, X
  function automatic longint reset_x();
    return reset_r + 1 + release_delay;
  endfunction

  function automatic bit in_reset_window(longint k);
    if (reset_a < 0 || k < reset_a + 2) return 0;
    return reset_r < reset_a || k <= reset_x();
  endfunction

  function automatic bit ports_ignored(longint k);
    if (reset_a < 0 || k < reset_a + 1) return 0;
    return reset_r < reset_a || k <= reset_x();
  endfunction

  function automatic void check_ports(longint k, ipf_model::sample_t s);
    bit handshake;
    bit [31:0] outstanding_before;

    // reset edges
    if (!s.rst_n && rst_prev) begin
      reset_a = k;
      if (first_reset_a < 0) first_reset_a = k;
    end
    if (s.rst_n && !rst_prev && reset_a >= 0) reset_r = k;
    rst_prev = s.rst_n;
    if (first_reset_a < 0) return;

    // unknown values from the second edge of the first reset on
    if (k >= first_reset_a + 2) begin
      if ($isunknown({fb_ready, l2_req_valid, scan_out}))
        bench_fail($sformatf("control output unknown: fb_ready %b l2_req_valid %b scan_out %b", fb_ready, l2_req_valid, scan_out));
      if (l2_req_valid === 1'b1 && $isunknown({l2_req_line, l2_req_tag}))
        bench_fail("l2_req_line or l2_req_tag unknown while l2_req_valid is high");
    end

    if (in_reset_window(k)) begin
      if (s.fb_ready) bench_fail($sformatf("fb_ready: expected low during reset (edges A+2=%0d to X=%0d), seen high", reset_a + 2, reset_x()));
      if (s.req_valid) bench_fail($sformatf("l2_req_valid: expected low during reset (edges A+2=%0d to X=%0d), seen high", reset_a + 2, reset_x()));
    end
    if (reset_r > reset_a && reset_a >= 0) begin
      if (k == reset_x() + 1 && !s.fb_ready)
        bench_fail($sformatf("fb_ready: expected high at edge X+1 (R=%0d, X=%0d), seen low", reset_r, reset_x()));
      if (k >= reset_x() + 1 && k <= reset_x() + CLEAR_CYCLES + 1 && s.req_valid)
        bench_fail($sformatf("l2_req_valid: expected no request before the cycle after edge X+257 (X=%0d), seen line %h", reset_x(), s.req_line));
    end
    if (k == reset_a + 2) begin
      outstanding = '0;
      last_issue.delete();
      issue_count = 0;
      prev_valid = 0;
      for (int t = 0; t < TAGS; t++) freed_edge[t] = -1000;
    end

    // a presented request holds until it is accepted
    if (prev_valid && !prev_ready && !in_reset_window(k)) begin
      if (!s.req_valid) bench_fail($sformatf("l2_req_valid withdrawn before acceptance: line %h tag %0d presented since edge %0d", prev_line, prev_tag, presented_first));
      else if (s.req_line != prev_line || s.req_tag != prev_tag)
        bench_fail($sformatf("request changed before acceptance: expected line %h tag %0d, seen line %h tag %0d", prev_line, prev_tag, s.req_line, s.req_tag));
    end
    if (s.req_valid && !(prev_valid && !prev_ready)) presented_first = k;

    // tags
    if (s.req_valid) begin
      if (outstanding == 32'hFFFF_FFFF)
        bench_fail($sformatf("request line %h presented while all 32 tags are outstanding", s.req_line));
      else if (outstanding[s.req_tag])
        bench_fail($sformatf("request line %h presented with tag %0d, which is outstanding", s.req_line, s.req_tag));
      else if (k < freed_edge[s.req_tag] + 3)
        bench_fail($sformatf("tag %0d presented at edge %0d, freed by the completion at edge %0d: expected no reuse before edge %0d", s.req_tag, k, freed_edge[s.req_tag], freed_edge[s.req_tag] + 3));
    end

    // completions against the tags outstanding before this edge's handshake
    outstanding_before = outstanding;
    if (s.rsp_valid && s.rsp_data[63:62] == 2'd0 && !ports_ignored(k) && outstanding_before[s.rsp_data[4:0]]) begin
      outstanding[s.rsp_data[4:0]] = 1'b0;
      freed_edge[s.rsp_data[4:0]] = k;
    end

    // handshake
    handshake = s.req_valid && s.req_ready;
    if (handshake) begin
      request_t entry;
      if (last_issue.exists(s.req_line) && issue_count - last_issue[s.req_line] - 1 < FILTER_ENTRIES)
        bench_fail($sformatf("line %h requested again after %0d other requests: expected at least %0d", s.req_line, issue_count - last_issue[s.req_line] - 1, FILTER_ENTRIES));
      last_issue[s.req_line] = issue_count;
      issue_count++;
      outstanding[s.req_tag] = 1'b1;
      entry.at = k;
      entry.first = presented_first;
      entry.line = s.req_line;
      entry.tag = s.req_tag;
      requests.push_back(entry);
      tag_line[s.req_tag] = s.req_line;
    end
    prev_valid = s.req_valid;
    prev_ready = s.req_ready;
    prev_line = s.req_line;
    prev_tag = s.req_tag;
  endfunction

  function automatic void after_edge(longint k, ipf_model::sample_t s);
    bit [1:0] accepted;
    bit handshake;
    accepted = s.fb_valid & {2{s.fb_ready}};
    handshake = s.req_valid && s.req_ready;
    last_req_valid = s.req_valid;
    if (accepted != 0) begin
      last_accept_edge = k;
      accepted_blocks += $countones(accepted);
    end

    // fetch beats leave when accepted, or at once if not held
    if (fetch_queue.size() > 0) begin
      if (fetch_queue[0].valid == 0 || s.fb_ready || !fetch_queue[0].hold) void'(fetch_queue.pop_front());
    end

    // instruction fetch trails the predictor
    if (workload_on) begin
      access_t fetch_access;
      if (accepted[0]) begin
        fetch_access.due = k + FETCH_LAG;
        fetch_access.line = s.fb_line0;
        accesses.push_back(fetch_access);
      end
      if (accepted[1]) begin
        fetch_access.due = k + FETCH_LAG;
        fetch_access.line = s.fb_line1;
        accesses.push_back(fetch_access);
      end
    end

    // L2 completions
    if (handshake) begin
      bit hold_line;
      hold_line = 0;
      foreach (held_lines[i]) if (held_lines[i] == s.req_line) hold_line = 1;
      l2_handshakes++;
      if (hold_line || l2_mode == L2_HOLD) held_tags.push_back(s.req_tag);
      else if (l2_mode == L2_WORKLOAD) begin
        if (l2_handshakes % 16 == 0) schedule_completion(k + 120 + below(81), s.req_tag);
        else schedule_completion(k + 15 + below(3), s.req_tag);
      end else if (l2_mode == L2_RANDOM) schedule_completion(k + l2_latency_min + below(l2_latency_max - l2_latency_min + 1), s.req_tag);
      else schedule_completion(k + l2_latency, s.req_tag);
    end

    // The L2 completes or drops every request of the block within the clear after a reset.
    if (k == reset_r && reset_r > reset_a) begin
      foreach (completions[i]) if (completions[i].due > k + 200) completions[i].due = k + 3 + i;
      release_held(held_tags.size(), k + 3);
      completions.sort() with (item.due);
    end

    // steady window
    if (window_start >= 0 && k >= window_start && k < window_start + WINDOW_EDGES) begin
      window_blocks += $countones(accepted);
      if (handshake) window_requests++;
    end
  endfunction

  // TEST HELPERS

  task automatic tick(int count = 1);
    repeat (count) @(posedge clk);
    if (finishing) finish_run();
  endtask

  task automatic wait_edge(longint target);
    while (edge_index < target) tick(1);
  endtask

  task automatic power_on();
    rst_drive = 1'b0;
    tick(4);
    rst_drive = 1'b1;
    tick(1);
  endtask

  task automatic wait_clear();
    wait_edge(reset_x() + CLEAR_CYCLES + 3);
  endtask

  task automatic start_run();
    power_on();
    wait_clear();
  endtask

  task automatic wait_fetch_done(int limit = 400);
    longint start;
    start = edge_index;
    while (fetch_queue.size() > 0) begin
      tick(1);
      if (edge_index - start > limit) begin
        bench_fail($sformatf("fetch blocks not accepted within %0d edges", limit));
        return;
      end
    end
  endtask

  // waits until no stimulus is pending and no request has been seen for a while
  task automatic wait_idle(int quiet = 12, int limit = 2000);
    longint start;
    int still;
    start = edge_index;
    still = 0;
    while (still < quiet) begin
      tick(1);
      if (fetch_queue.size() == 0 && event_queue.size() == 0 && packet_queue.size() == 0 &&
          !last_req_valid && edge_index - last_accept_edge > 8) still++;
      else still = 0;
      if (edge_index - start > limit) begin
        bench_fail($sformatf("design not idle within %0d edges: l2_req_valid %b, %0d fetch beats waiting", limit, last_req_valid, fetch_queue.size()));
        return;
      end
    end
  endtask

  task automatic settle();
    wait_idle(CONFIG_SETTLE, 2000);
  endtask

  task automatic go_exact();
    model.resync();
  endtask

  function automatic int mark();
    return requests.size();
  endfunction

  function automatic void requested_since(int from, ref line_t lines [$]);
    lines.delete();
    for (int i = from; i < requests.size(); i++) lines.push_back(requests[i].line);
  endfunction

  function automatic bit was_requested(int from, line_t line);
    for (int i = from; i < requests.size(); i++) if (requests[i].line == line) return 1;
    return 0;
  endfunction

  function automatic void expect_lines(string what, int from, line_t expected [$]);
    line_t seen [$];
    bit same;
    requested_since(from, seen);
    same = (seen.size() == expected.size());
    if (same) foreach (seen[i]) if (seen[i] != expected[i]) same = 0;
    if (!same) bench_fail($sformatf("%s: expected requests %s, seen %s", what, line_list(expected), line_list(seen)));
  endfunction

  function automatic void expect_requested(string what, int from, line_t line);
    line_t seen [$];
    requested_since(from, seen);
    if (!was_requested(from, line)) bench_fail($sformatf("%s: expected a request for line %h, seen %s", what, line, line_list(seen)));
  endfunction

  function automatic void expect_absent(string what, int from, line_t line);
    if (was_requested(from, line)) bench_fail($sformatf("%s: expected no request for line %h, seen one", what, line));
  endfunction

  function automatic void run_lines(line_t first, int count, ref line_t lines [$]);
    lines.delete();
    for (int i = 0; i < count; i++) lines.push_back(first + line_t'(i));
  endfunction

  // one step S to T in the predicted stream, then a demand miss on T
  task automatic teach(line_t source, line_t target);
    push_block(source);
    push_block(target);
    wait_fetch_done();
    tick(2);
    push_event(MISS, target);
    wait_idle(20);
  endtask

  // several steps in one stream, then their demand misses spaced so that no request is dropped
  task automatic teach_batch(line_t sources [$], line_t targets [$]);
    foreach (sources[i]) begin
      push_block(sources[i]);
      push_block(targets[i]);
    end
    wait_idle(12);
    foreach (targets[i]) begin
      push_event(MISS, targets[i]);
      push_event_gap(11);
    end
    wait_idle(30);
  endtask

  function automatic void expect_order(string what, int from, line_t lines [$]);
    int next;
    next = 0;
    for (int i = from; i < requests.size() && next < lines.size(); i++) if (requests[i].line == lines[next]) next++;
    if (next != lines.size())
      bench_fail($sformatf("%s: expected requests for %s in this order, line %h missing or out of order", what, line_list(lines), lines[next]));
  endfunction

  task automatic probe(line_t line, output int from);
    from = mark();
    push_block(line);
    wait_idle(14);
  endtask

  // Allocations from fresh lines push every earlier line out of the filter.
  task automatic flush_filter();
    int from;
    from = mark();
    while (requests.size() - from < FILTER_ENTRIES) begin
      push_block(fresh_line());
      wait_idle(6);
    end
  endtask

  task automatic configure(int register_index, bit [31:0] value);
    write_config(register_index, value);
    settle();
  endtask

  // STIMULUS FEEDS

  function automatic void feed_workload();
    while (fetch_queue.size() < 4) push_pair(generator.next_line(), generator.next_line());
  endfunction

  line_t random_cursor = '0;
  line_t random_recent [$];
  longint random_reset_at = -1;
  int random_reset_length = 1;

  // Random streams stay clear of the top of the line space, where runs end. The line_top test
  // covers it.
  function automatic line_t away_from_wrap(line_t line);
    if (line > line_t'(-64) || line < 64) return fresh_line();
    return line;
  endfunction

  function automatic line_t random_recent_line();
    if (random_recent.size() == 0) return fresh_line();
    return random_recent[below(random_recent.size())];
  endfunction

  function automatic line_t random_next_line();
    int choice;
    choice = below(100);
    if (choice < 70) random_cursor = random_cursor + 1;
    else if (choice < 78) random_cursor = random_cursor + line_t'(2 + below(12));
    else if (choice < 86) random_cursor = random_recent_line();
    else if (choice < 90) random_cursor = random_cursor;
    else random_cursor = fresh_line();
    random_cursor = away_from_wrap(random_cursor);
    random_recent.push_back(random_cursor);
    if (random_recent.size() > 64) void'(random_recent.pop_front());
    return random_cursor;
  endfunction

  line_t filler_base = 42'h2AB_0000_0000;
  int filler_next = 0;

  function automatic line_t filler(int macro);
    filler_next++;
    return filler_base + line_t'(filler_next * 4 + macro);
  endfunction

  // A stream that keeps the design free of bank contention and table writes, so that every cycle
  // can be compared with the model: no two lanes of one edge share a bank unless they share a line.
  bit exact_random_on = 0;
  line_t trained_sources [$];

  function automatic line_t exact_next_line();
    int choice;
    choice = below(100);
    if (choice < 6) random_cursor = random_cursor + ((chance(50) ? line_t'(1) : -line_t'(1)) << below(42)) + line_t'(below(2));
    else if (choice < 9) random_cursor = random_cursor | ((line_t'(1) << below(42)) - 1);
    else if (choice < 62) random_cursor = random_cursor + 1;
    else if (choice < 70) random_cursor = random_cursor + line_t'(2 + below(8));
    else if (choice < 77) random_cursor = random_cursor - line_t'(1 + below(8));
    else if (choice < 82 && trained_sources.size() > 0) random_cursor = trained_sources[below(trained_sources.size())];
    else if (choice < 84 && random_recent.size() > 3) random_cursor = random_recent[random_recent.size() - 2 - below(3)];
    else if (choice < 90) random_cursor = random_recent_line();
    else if (choice < 93) random_cursor = random_cursor;
    else random_cursor = fresh_line();
    random_cursor = away_from_wrap(random_cursor);
    random_recent.push_back(random_cursor);
    if (random_recent.size() > 64) void'(random_recent.pop_front());
    return random_cursor;
  endfunction

  function automatic void feed_exact_random();
    if (fetch_queue.size() < 2) begin
      fetch_beat_t beat;
      int choice;
      choice = below(100);
      beat.decoy = 0;
      beat.hold = 1;
      beat.line0 = exact_next_line();
      beat.line1 = '0;
      if (choice < 55) begin
        beat.valid = 2'b11;
        beat.line1 = exact_next_line();
        if (beat.line1 != beat.line0 && beat.line1[1:0] == beat.line0[1:0]) beat.valid = 2'b01;
      end else if (choice < 63) begin
        beat.valid = 2'b11;
        beat.line1 = beat.line0;
      end else if (choice < 71) begin
        beat.valid = 2'b10;
        beat.line1 = beat.line0;
        beat.line0 = fresh_line();
      end else if (choice < 90) beat.valid = 2'b01;
      else beat.valid = 2'b00;
      fetch_queue.push_back(beat);
    end
    if (event_queue.size() == 0 && chance(12)) begin
      if (chance(50) && requests.size() > 0) push_event(FIRST_HIT, requests[requests.size() - 1 - below(requests.size() < 60 ? requests.size() : 60)].line);
      else push_event(chance(50) ? MISS : FIRST_HIT, filler(below(4)));
    end
  endfunction

  function automatic void feed_random(longint k);
    // fetch
    if (fetch_queue.size() < 2) begin
      fetch_beat_t beat;
      int choice;
      choice = below(100);
      beat.decoy = 0;
      beat.hold = chance(85);
      beat.line0 = random_next_line();
      beat.line1 = random_next_line();
      if (choice < 65) beat.valid = 2'b11;
      else if (choice < 75) beat.valid = 2'b01;
      else if (choice < 83) beat.valid = 2'b10;
      else if (choice < 88) begin
        beat.valid = 2'b11;
        beat.line1 = beat.line0;
      end else beat.valid = 2'b00;
      fetch_queue.push_back(beat);
    end

    // events
    if (event_queue.size() == 0) begin
      event_beat_t beat;
      beat.decoy = 0;
      beat.valid = {chance(30), chance(35)};
      beat.kind = {chance(40), chance(40)};
      beat.line0 = chance(50) ? random_recent_line() : (requests.size() > 0 ? requests[requests.size() - 1 - below(requests.size() < 40 ? requests.size() : 40)].line : fresh_line());
      beat.line1 = chance(30) ? {beat.line0[41:2] + 40'(1 + below(8)), beat.line0[1:0]} : random_recent_line();
      event_queue.push_back(beat);
    end

    // configuration and odd packets
    if (packet_queue.size() == 0) begin
      int choice;
      choice = below(1000);
      if (choice < 4) write_config(0, chance(75) ? 32'hF : 32'(below(16)) | (32'(random64()) & 32'hFFFF_FFF0));
      else if (choice < 7) write_config(1, 32'(below(4)));
      else if (choice < 11) write_config(2, 32'(below(64)));
      else if (choice < 15) write_config(3, 32'(below(16)));
      else if (choice < 17) write_config(4 + below(12), 32'(random64()));
      else if (choice < 22) packet_queue.push_back(completion_packet(idle_tag()));
      else if (choice < 25) packet_queue.push_back({2'b10 + 2'(below(2)), 62'(random64())});
    end

    // L2 ready
    if (k % 64 == 0) begin
      ready_mode = READY_RANDOM;
      ready_percent = 30 + below(71);
    end

    // one reset in mid-traffic
    if (k == random_reset_at) rst_drive = 1'b0;
    if (k == random_reset_at + random_reset_length) rst_drive = 1'b1;
  endfunction

  // TESTS

  task automatic test_workload();
    real lookups_rate;
    real prefetch_rate;
    generator = new(64'(seed) * 64'h1F3D_5B79 + 64'h1234_5678, 1536, 256, 4000);
    icache = new();
    l2_mode = L2_WORKLOAD;
    ready_mode = READY_HIGH;
    power_on();
    tick(2);
    write_config(2, 32'd16);
    workload_on = 1;
    window_start = reset_x() + CLEAR_CYCLES + 1 + WINDOW_DELAY;
    wait_edge(window_start + WINDOW_EDGES + 2);
    workload_on = 0;
    lookups_rate = real'(window_blocks) / real'(WINDOW_EDGES);
    prefetch_rate = real'(window_requests) / real'(WINDOW_EDGES);
    $display("FIGURE lookups_per_cycle %0.4f", lookups_rate);
    $display("FIGURE prefetches_per_cycle %0.4f", prefetch_rate);
    $display("workload: %0d requests for table targets, %0d I-cache misses, %0d first hits on prefetched lines, %0d epochs, final depth %0d",
             model.table_requests, icache.misses, icache.first_hits, model.epochs_done, model.depth);
    if (lookups_rate < 1.99) bench_fail($sformatf("lookups per cycle over the steady window: expected at least 1.99, seen %0.4f", lookups_rate));
    if (prefetch_rate < 0.99) bench_fail($sformatf("prefetches per cycle over the steady window: expected at least 0.99, seen %0.4f", prefetch_rate));
  endtask

  task automatic test_hit_latency();
    line_t source;
    line_t target;
    line_t expected [$];
    int from;
    longint accepted_at;
    longint first_seen;
    int latency;
    start_run();
    go_exact();
    source = fresh_in_bank(1);
    target = fresh_in_bank(2);
    teach(source, target);
    wait_idle(60);

    // idle block at the trained line
    from = mark();
    push_block(source);
    wait_fetch_done();
    accepted_at = last_accept_edge;
    wait_idle(14);
    first_seen = -1;
    for (int i = from; i < requests.size(); i++) if (requests[i].line == target && first_seen < 0) first_seen = requests[i].first;
    expected.push_back(target);
    expect_lines("hit on the trained line", from, expected);
    if (first_seen < 0) begin
      bench_fail($sformatf("table target %h of line %h: expected a request, seen none", target, source));
      return;
    end
    latency = int'(first_seen - 1 - accepted_at);
    $display("FIGURE hit_latency_cycles %0d", latency);
    if (latency != HIT_LATENCY) bench_fail($sformatf("hit latency: expected l2_req_valid at edge a+%0d (a=%0d), seen at edge a+%0d", HIT_LATENCY, accepted_at, latency));
    if (latency > 7) bench_fail($sformatf("hit latency: expected at most 7 cycles, seen %0d", latency));
  endtask

  task automatic test_reset();
    line_t base;
    line_t probe_line;
    line_t expected [$];
    line_t seen [$];
    line_t stale_source [2];
    line_t stale_target [2];
    line_t stale_step_source;
    line_t stale_step_target;
    int from;
    int limit;
    longint a;
    longint r;
    longint x;
    start_run();

    // traffic with every tag but one held at the L2 and one request waiting
    l2_mode = L2_HOLD;
    base = fresh_line();
    for (int i = 0; i < 300; i++) push_pair(base + line_t'(2 * i), base + line_t'(2 * i + 1));
    while (requests.size() < 31) tick(1);
    ready_mode = READY_LOW;
    tick(8);
    if (!last_req_valid) bench_fail("reset setup: expected a request waiting for l2_req_ready");

    // demand misses at A-1 and A leave training requests in flight at the reset
    fetch_queue.delete();
    stale_source[0] = fresh_in_bank(1);
    stale_target[0] = fresh_in_bank(2);
    stale_source[1] = fresh_in_bank(3);
    stale_target[1] = fresh_in_bank(0);
    stale_step_source = fresh_in_bank(2);
    stale_step_target = fresh_in_bank(1);
    for (int i = 0; i < 2; i++) begin
      push_block(stale_source[i]);
      push_block(stale_target[i]);
    end
    push_block(stale_step_source);
    push_block(stale_step_target);
    for (int i = 150; i < 300; i++) push_pair(base + line_t'(2 * i), base + line_t'(2 * i + 1));
    tick(8);
    push_event(MISS, stale_target[0]);
    push_event(MISS, stale_target[1]);
    tick(1);

    // reset entry: A is the next edge; the request is accepted at A+1
    rst_drive = 1'b0;
    tick(1);
    a = edge_index;
    for (int i = 0; i < 12; i++) write_config(2, 32'd0);
    push_event_pair(MISS, base + 7, MISS, base + 9);
    push_event_pair(MISS, base + 11, FIRST_HIT, base + 3);
    ready_mode = READY_HIGH;
    tick(1);
    if (requests.size() != 32 || requests[31].at != a + 1) bench_fail($sformatf("reset entry: expected the waiting request to be accepted at edge A+1=%0d", a + 1));
    tick(4);
    fetch_queue.delete();
    base = fresh_line();
    push_pair(base, base + 1);
    for (int i = 1; i < 200; i++) push_pair(base + line_t'(2 * i), base + line_t'(2 * i + 1));

    // Exit: R is the next edge. A packet at R+1 is dropped at either end of the release, one at
    // R+2 is taken only when the reset ends at R+1, and one at R+3 is taken at both ends.
    rst_drive = 1'b1;
    tick(1);
    r = edge_index;
    x = reset_x();
    packet_queue.delete();
    write_config(0, 32'h5);
    write_config(2, 32'd3);
    write_config(3, 32'd2);
    push_event_pair(MISS, base + 5, FIRST_HIT, base + 6);
    push_event_pair(MISS, base + 9, MISS, base + 10);
    tick(2);
    if (requests.size() != 32) bench_fail("reset: no request may be accepted between A+2 and X+258");

    // the first lines admitted during the clear wait for its end, SEQ_LIMIT of them
    wait_edge(x + CLEAR_CYCLES + 1);
    from = mark();
    wait_edge(x + CLEAR_CYCLES + 11);
    requested_since(from, seen);
    limit = release_delay ? 4 : 3;
    run_lines(base + 2, limit, expected);
    if (seen.size() < limit) bench_fail($sformatf("queue after reset: expected the %0d lines admitted during the clear, seen %s", limit, line_list(seen)));
    else begin
      while (seen.size() > limit) void'(seen.pop_back());
      foreach (seen[i]) if (seen[i] != expected[i]) begin
        bench_fail($sformatf("queue after reset (X=R+%0d): expected first requests %s, seen %s", x - r, line_list(expected), line_list(seen)));
        break;
      end
    end
    fetch_queue.delete();
    wait_idle(20);

    // DEPTH 2 from the write at R+3, at either end
    go_exact();
    probe_line = fresh_line();
    probe(probe_line, from);
    run_lines(probe_line + 1, 2, expected);
    expect_lines($sformatf("new run after reset with DEPTH 2 written at R+3 (X=R+%0d)", x - r), from, expected);
    for (int i = 0; i < 2; i++) begin
      probe(stale_source[i], from);
      expect_absent("training request in flight at the reset must be discarded", from, stale_target[i]);
    end
    push_event(MISS, stale_step_target);
    wait_idle(20);
    probe(stale_step_source, from);
    expect_absent("step recorded before the reset must not train after it", from, stale_step_target);

    // A reset empties the filter: lines that filled every filter entry just before the reset
    // are allocated again right after it. The ring is first brought to its start.
    begin
      line_t walk;
      configure(3, 32'd1);
      go_exact();
      while (issue_count % FILTER_ENTRIES != 0) begin
        push_block(fresh_line());
        wait_idle(6);
      end
      configure(3, 32'd4);
      configure(2, 32'd32);
      go_exact();
      walk = fresh_line();
      for (int i = 0; i < FILTER_ENTRIES; i += 4) push_block(walk - 1 + line_t'(i));
      wait_idle(12);
      rst_drive = 1'b0;
      tick(3);
      rst_drive = 1'b1;
      tick(1);
      wait_clear();

      // line 0 as the first allocation after the reset, while no filter entry is valid
      configure(2, 32'd0);
      go_exact();
      stale_step_source = fresh_in_bank(2);
      teach(stale_step_source, '0);
      probe(stale_step_source, from);
      expected = '{'0};
      expect_lines("line 0 as the first allocation after a reset", from, expected);
      configure(2, 32'd32);
      go_exact();
      from = mark();
      for (int i = 0; i < FILTER_ENTRIES; i += 4) push_block(walk - 1 + line_t'(i));
      wait_idle(12);
      run_lines(walk, FILTER_ENTRIES, expected);
      expect_lines("lines of every filter entry before a reset are allocated after it", from, expected);
    end

    // a one-edge reset in mid-traffic, then requests again after the clear
    model.release_exact();
    l2_mode = L2_FIXED;
    base = fresh_line();
    for (int i = 0; i < 400; i++) push_pair(base + line_t'(2 * i), base + line_t'(2 * i + 1));
    tick(40);
    rst_drive = 1'b0;
    tick(1);
    rst_drive = 1'b1;
    tick(1);
    wait_edge(reset_x() + CLEAR_CYCLES + 1);
    from = mark();
    tick(40);
    if (requests.size() - from < 20) bench_fail($sformatf("after a one-edge reset: expected requests to flow from edge X+258, seen %0d in 40 edges", requests.size() - from));
    fetch_queue.delete();
    wait_idle(20);
  endtask

  // A first hit on a table record whose useful bit was read as 1 sends no useful-bit request.
  // Redundant requests would fill the training queue during the burst and drop demand-miss
  // trainings, so the check is that every training of the burst lands.
  task automatic useful_requests_skipped();
    line_t hit_sources [24];
    line_t hit_targets [24];
    line_t miss_sources [4];
    line_t miss_targets [4];
    line_t group_sources [$];
    line_t group_targets [$];
    int from;
    int hit;
    int miss;

    // record indices kept apart so that no other handshake replaces a target's record
    for (int i = 0; i < 24; i++) begin
      hit_sources[i] = fresh_line();
      hit_sources[i][8:0] = 9'h100 + 9'(8 * i) + 9'(i % 4);
      hit_targets[i] = fresh_line();
      hit_targets[i][8:0] = 9'h20 + 9'(i);
    end
    for (int j = 0; j < 4; j++) begin
      miss_sources[j] = fresh_line();
      miss_sources[j][8:0] = 9'h1C0 + 9'(9 * j);
      miss_targets[j] = fresh_line();
      miss_targets[j][8:0] = 9'h1E0 + 9'(4 * j);
    end

    // train the entries in groups that fit the discontinuity buffer
    for (int group = 0; group < 4; group++) begin
      group_sources.delete();
      group_targets.delete();
      for (int i = 6 * group; i < 6 * group + 6; i++) begin
        group_sources.push_back(hit_sources[i]);
        group_targets.push_back(hit_targets[i]);
      end
      teach_batch(group_sources, group_targets);
    end

    // first table prefetch of each target, then its first hit sets the useful bit
    flush_filter();
    for (int i = 0; i < 24; i++) begin
      probe(hit_sources[i], from);
      expect_requested("entry for the useful-bit burst", from, hit_targets[i]);
    end
    for (int i = 0; i < 24; i++) begin
      push_event(FIRST_HIT, hit_targets[i]);
      push_event_gap(12);
    end
    wait_idle(30);

    // second prefetch of each target, now looked up with the useful bit set
    flush_filter();
    for (int i = 0; i < 24; i++) begin
      probe(hit_sources[i], from);
      expect_requested("entry looked up with its useful bit set", from, hit_targets[i]);
    end

    // steps for the demand misses of the burst
    for (int j = 0; j < 4; j++) begin
      push_block(miss_sources[j]);
      push_block(miss_targets[j]);
    end
    wait_idle(12);

    // First hits two a cycle with demand misses on lane 0 of every other cycle from the
    // eighth. Only the four trainings need the queue, so none may be dropped.
    hit = 0;
    miss = 0;
    for (int cycle = 0; cycle < 14; cycle++) begin
      if (cycle >= 7 && cycle % 2 == 1) begin
        push_event_pair(MISS, miss_targets[miss], FIRST_HIT, hit_targets[hit]);
        miss++;
        hit++;
      end else begin
        push_event_pair(FIRST_HIT, hit_targets[hit], FIRST_HIT, hit_targets[hit + 1]);
        hit += 2;
      end
    end
    if (hit != 24 || miss != 4) bench_fail($sformatf("useful-bit burst built with %0d hits and %0d misses", hit, miss));
    wait_idle(40);

    for (int j = 0; j < 4; j++) begin
      probe(miss_sources[j], from);
      expect_requested($sformatf("training %0d of the useful-bit burst", j), from, miss_targets[j]);
    end
  endtask

  task automatic test_training();
    line_t s1;
    line_t t1;
    line_t z;
    line_t c;
    line_t f;
    line_t m;
    line_t g;
    line_t s;
    line_t targets [5];
    line_t expected [$];
    line_t sources_a [5];
    line_t targets_a [5];
    line_t sources_b [5];
    line_t targets_b [5];
    line_t extra;
    int from;
    longint k;
    int row_a;
    int row_b;

    // threshold 0 written during the clear: cleared entries must not hit
    power_on();
    tick(20);
    write_config(1, 32'd0);
    wait_clear();
    go_exact();
    for (int bank = 0; bank < 4; bank++) begin
      z = {13'(below(8192)), 19'h0, 8'(below(256)), 2'(bank)};
      probe(z, from);
      run_lines(z + 1, 4, expected);
      expect_lines($sformatf("threshold 0 after the clear, line %h with tag 0", z), from, expected);
    end
    s1 = fresh_in_bank(0);
    t1 = fresh_in_bank(3);
    teach(s1, t1);
    probe(s1, from);
    expect_requested("threshold 0 acts as 1", from, t1);
    configure(1, 32'd1);
    go_exact();

    // training is visible to a block accepted at edge k+12
    s1 = fresh_in_bank(2);
    t1 = fresh_in_bank(1);
    push_block(s1);
    push_block(t1);
    wait_idle(12);
    push_event(MISS, t1);
    tick(1);
    k = last_event_edge;
    wait_edge(k + 11);
    from = mark();
    push_block(s1);
    tick(1);
    if (last_accept_edge != k + 12) bench_fail($sformatf("training bound setup: expected the block at edge %0d, accepted at %0d", k + 12, last_accept_edge));
    wait_idle(14);
    expect_requested("block accepted at edge k+12 after a demand miss at k", from, t1);

    // a cached loop calls a cold function: the calling line maps to the function
    c = fresh_in_bank(0);
    f = fresh_in_bank(1);
    m = fresh_in_bank(2);
    push_block(m);
    wait_fetch_done();
    tick(3);
    push_event(MISS, m);
    wait_idle(12);
    for (int i = 0; i < 2; i++) begin
      push_block(c);
      push_block(c + 1);
      push_block(c + 2);
    end
    push_block(c);
    push_block(c + 1);
    push_block(f);
    push_block(f + 1);
    push_block(f + 2);
    push_block(c + 2);
    push_block(c);
    push_block(c + 1);
    wait_fetch_done();
    push_event(MISS, f);
    push_event_gap(2);
    push_event(MISS, f + 1);
    push_event(MISS, f + 2);
    wait_idle(20);
    probe(c + 1, from);
    expect_requested("cold function called from a cached loop", from, f);
    probe(m, from);
    expect_absent("earlier miss line must not map to the function", from, f);

    // a miss gap inside sequential code trains nothing
    g = fresh_in_bank(3);
    for (int i = 0; i < 8; i++) push_block(g + line_t'(i));
    wait_fetch_done();
    tick(2);
    push_event(MISS, g + 3);
    push_event(MISS, g + 4);
    wait_idle(20);
    probe(f + 2, from);
    expect_absent("miss gap in sequential code", from, g + 3);
    probe(g + 2, from);
    expect_absent("miss gap in sequential code", from, g + 3);
    expect_absent("miss gap in sequential code", from, g + 4);

    // confidence, replacement and decrement
    s = fresh_in_bank(1);
    for (int i = 0; i < 5; i++) targets[i] = fresh_line();
    teach(s, targets[0]);
    teach(s, targets[1]);
    probe(s, from);
    expect_requested("replacement of a confidence-1 entry", from, targets[1]);
    expect_absent("replaced target", from, targets[0]);
    teach(s, targets[2]);
    teach(s, targets[2]);
    teach(s, targets[3]);
    flush_filter();
    probe(s, from);
    expect_requested("confidence 2 loses one instead of being replaced", from, targets[2]);
    expect_absent("target that only lowered the confidence", from, targets[3]);
    teach(s, targets[3]);
    flush_filter();
    probe(s, from);
    expect_requested("confidence 1 replaced on the second training", from, targets[3]);

    // the useful bit steers replacement, through each record macro
    row_a = below(256);
    for (int macro = 0; macro < 4; macro++) begin
      int row;
      row = (row_a + 37 * macro) % 256;
      for (int i = 0; i < 5; i++) begin
        sources_a[i] = line_at(2, row, 16'h100 + i);
        targets_a[i] = fresh_line();
      end
      targets_a[0][1:0] = 2'(macro);
      for (int i = 0; i < 4; i++) teach(sources_a[i], targets_a[i]);
      probe(sources_a[0], from);
      expect_requested("full row, way 0", from, targets_a[0]);
      tick(10);
      push_event(FIRST_HIT, targets_a[0]);
      wait_idle(30);
      teach(sources_a[4], targets_a[4]);
      probe(sources_a[1], from);
      expect_absent($sformatf("useful bit set through record macro %0d, so way 1 is replaced", macro), from, targets_a[1]);
      probe(sources_a[4], from);
      expect_requested("new entry after replacement", from, targets_a[4]);
    end

    // useful bit for an entry replaced between issue and first hit (m2)
    row_b = (row_a + 77) % 256;
    for (int i = 0; i < 5; i++) begin
      sources_b[i] = line_at(3, row_b, 16'h200 + i);
      targets_b[i] = fresh_line();
    end
    extra = fresh_line();
    for (int i = 0; i < 4; i++) teach(sources_b[i], targets_b[i]);
    probe(sources_b[0], from);
    expect_requested("full row, way 0", from, targets_b[0]);
    teach(sources_b[0], extra);
    tick(10);
    push_event(FIRST_HIT, targets_b[0]);
    wait_idle(30);
    teach(sources_b[4], targets_b[4]);
    probe(sources_b[1], from);
    expect_requested("useful bit not set on a replaced entry, so way 1 survives", from, targets_b[1]);
    probe(sources_b[0], from);
    expect_absent("replaced entry was the lowest way with useful 0", from, extra);

    // every way useful: nothing is filled and the useful bits clear
    row_b = (row_a + 150) % 256;
    for (int i = 0; i < 5; i++) begin
      sources_b[i] = line_at(1, row_b, 16'h300 + i);
      targets_b[i] = fresh_line();
    end
    for (int i = 0; i < 4; i++) teach(sources_b[i], targets_b[i]);
    for (int i = 0; i < 4; i++) begin
      probe(sources_b[i], from);
      expect_requested("full row", from, targets_b[i]);
      tick(8);
      push_event(FIRST_HIT, targets_b[i]);
      wait_idle(30);
    end
    teach(sources_b[4], targets_b[4]);
    probe(sources_b[4], from);
    expect_absent("no way with useful 0: nothing filled", from, targets_b[4]);
    teach(sources_b[4], targets_b[4]);
    probe(sources_b[4], from);
    expect_requested("useful bits cleared, so the next training fills way 0", from, targets_b[4]);

    // two training requests for one set at one edge are worked in lane order
    s = fresh_in_bank(2);
    targets[0] = fresh_in_bank(0);
    targets[1] = fresh_in_bank(1);
    push_block(s);
    push_block(targets[0]);
    push_block(s);
    push_block(targets[1]);
    wait_fetch_done();
    tick(2);
    push_event_pair(MISS, targets[0], MISS, targets[1]);
    wait_idle(20);
    flush_filter();
    probe(s, from);
    expect_requested("second of two trainings at one edge replaces the first", from, targets[1]);
    expect_absent("first of two trainings at one edge", from, targets[0]);

    // invalid lanes are not read
    begin
      line_t p;
      line_t decoy;
      line_t lone;
      line_t t;
      s = fresh_in_bank(1);
      decoy = fresh_in_bank(2);
      push_decoy_block(2'b01, s, decoy);
      wait_idle(12);
      push_event(MISS, decoy);
      wait_idle(16);
      probe(s, from);
      expect_absent("line on an invalid lane 1 must not make a step", from, decoy);
      p = fresh_in_bank(0);
      decoy = fresh_in_bank(3);
      lone = fresh_in_bank(2);
      push_block(p);
      push_decoy_block(2'b10, decoy, lone);
      wait_idle(12);
      push_event(MISS, decoy);
      push_event_gap(11);
      push_event(MISS, lone);
      wait_idle(16);
      flush_filter();
      probe(p, from);
      expect_requested("lane 1 alone steps from the last block of the previous edge", from, lone);
      expect_absent("line on an invalid lane 0 must not make a step", from, decoy);
      s = fresh_in_bank(3);
      t = fresh_in_bank(0);
      push_block(s);
      push_block(t);
      wait_idle(12);
      push_decoy_event(2'b01, 2'b00, fresh_line(), t);
      push_decoy_event(2'b10, 2'b00, t, fresh_line());
      wait_idle(16);
      probe(s, from);
      expect_absent("demand miss on an invalid event lane must not train", from, t);
    end

    // The step rule at every bit position, on both lanes: S then S+1 with a carry through k bits
    // makes no step, and a line one or two bits away from S+1 makes one. The model decides
    // which probes hit, so the comparison must stay exact.
    begin
      line_t step_sources [$];
      for (int index = 0; index < 232; index++) begin
        line_t source;
        line_t target;
        int carry;
        int flip;
        bit paired;
        carry = index % 42;
        paired = (index / 42) % 2;
        source = fresh_line() | ((line_t'(1) << carry) - 1);
        if (index >= 168) begin
          source = line_t'(random64());
          paired = index % 2;
          carry = below(42);
        end
        source[41] = 1'b0;
        target = source + 1;
        if (index >= 84 && (index < 168 || index % 4 >= 2)) begin
          flip = (index % 2) ? below(42) : carry;
          target = target ^ ((chance(50) ? line_t'(1) : line_t'(3)) << flip);
        end
        if (paired && target[1:0] != source[1:0]) push_pair(source, target);
        else begin
          push_block(source);
          push_block(target);
        end
        wait_fetch_done();
        tick(2);
        push_event(MISS, target);
        tick(11);
        step_sources.push_back(source);
      end
      wait_idle(20);
      configure(2, 32'd0);
      go_exact();
      for (int i = 0; i < step_sources.size(); i++) begin
        push_block(step_sources[i]);
        push_fetch_gap(2);
      end
      wait_idle(14);
      if (!model.exact) bench_fail($sformatf("step rule at every bit position: exact comparison lost (%s)", model.exact_lost));
      configure(2, 32'd4);
      go_exact();
    end

    // S + 1 + 2^(k+1), with k low ones in S and zeros at bits k and k+1, on both lanes: the carry
    // of S + 1 stops at bit k, and a step is made. From k = 10 on these sources share one row,
    // so each is probed as soon as its entry is written.
    configure(2, 32'd0);
    go_exact();
    for (int index = 0; index < 82; index++) begin
      line_t source;
      line_t target;
      int carry;
      carry = index % 41;
      source = fresh_line() | ((line_t'(1) << carry) - 1);
      source[carry] = 1'b0;
      source[carry + 1] = 1'b0;
      source[41] = 1'b0;
      target = source + 1 + (line_t'(1) << (carry + 1));
      if (index >= 41) push_pair(source, target);
      else begin
        push_block(source);
        push_block(target);
      end
      wait_fetch_done();
      tick(2);
      push_event(MISS, target);
      tick(12);
      probe(source, from);
      expect_requested($sformatf("step to S + 1 + 2^%0d on lane %0d", carry + 1, index / 41), from, target);
    end
    if (!model.exact) bench_fail($sformatf("steps just past S + 1: exact comparison lost (%s)", model.exact_lost));
    configure(2, 32'd4);
    go_exact();

    // a training write removes the set's results from the recent-lookup buffer
    for (int round = 0; round < 8; round++) begin
      line_t looked [4];
      line_t target;
      line_t first_target;
      for (int i = 0; i < 4; i++) looked[i] = fresh_in_bank(i);
      target = fresh_line();
      if (round >= 4) begin
        first_target = fresh_line();
        teach(looked[round % 4], first_target);
      end
      push_block(looked[round % 4]);
      push_block(target);
      wait_idle(12);
      for (int i = 0; i < round; i++) push_block(fresh_line());
      for (int i = 0; i < 4; i++) push_block(looked[i]);
      wait_fetch_done();
      tick(2);
      push_event(MISS, target);
      tick(1);
      k = last_event_edge;
      wait_edge(k + 11);
      from = mark();
      push_block(looked[round % 4]);
      wait_idle(14);
      expect_requested($sformatf("buffered line %0d looked up at edge k+12 after a training write", round), from, target);
    end

    // four training requests at once fit in the queue and are each applied once
    begin
      line_t burst_sources [$];
      line_t burst_targets [$];
      for (int i = 0; i < 4; i++) begin
        burst_sources.push_back(fresh_in_bank(i));
        burst_targets.push_back(fresh_line());
        push_block(burst_sources[i]);
        push_block(burst_targets[i]);
      end
      wait_idle(12);
      push_event_pair(MISS, burst_targets[0], MISS, burst_targets[1]);
      push_event_pair(MISS, burst_targets[2], MISS, burst_targets[3]);
      wait_idle(60);
      configure(1, 32'd2);
      go_exact();
      for (int i = 0; i < 4; i++) begin
        probe(burst_sources[i], from);
        expect_absent("training request applied once leaves confidence 1", from, burst_targets[i]);
      end
      configure(1, 32'd1);
      go_exact();
      for (int i = 0; i < 4; i++) begin
        probe(burst_sources[i], from);
        expect_requested("four training requests at once", from, burst_targets[i]);
      end
    end

    // thresholds 2 and 3
    s = fresh_in_bank(0);
    targets[0] = fresh_line();
    configure(1, 32'd2);
    go_exact();
    teach(s, targets[0]);
    probe(s, from);
    expect_absent("confidence 1 under threshold 2", from, targets[0]);
    teach(s, targets[0]);
    probe(s, from);
    expect_requested("confidence 2 under threshold 2", from, targets[0]);
    configure(1, 32'd3);
    go_exact();
    s = fresh_in_bank(3);
    targets[1] = fresh_line();
    teach(s, targets[1]);
    teach(s, targets[1]);
    probe(s, from);
    expect_absent("confidence 2 under threshold 3", from, targets[1]);
    teach(s, targets[1]);
    probe(s, from);
    expect_requested("confidence 3 under threshold 3", from, targets[1]);
    configure(1, 32'd1);

    // first hits on entries already useful (m3)
    useful_requests_skipped();
  endtask

  task automatic test_priority();
    line_t sources [12];
    line_t targets [12];
    line_t expected [$];
    line_t base;
    int injected_at [12];
    longint accepted [12];
    int stream;
    int from;
    start_run();
    go_exact();
    for (int i = 0; i < 12; i++) begin
      sources[i] = fresh_in_bank(i % 4);
      targets[i] = fresh_line();
      teach(sources[i], targets[i]);
    end
    wait_idle(40);

    for (int phase = 0; phase < 2; phase++) begin
      int limit;
      limit = phase == 0 ? 4 : 8;
      configure(2, 32'(limit));
      go_exact();
      flush_filter();
      wait_idle(20);
      from = mark();
      ready_mode = READY_RANDOM;
      ready_percent = phase == 0 ? 60 : 45;
      base = fresh_line();
      stream = 0;
      for (int i = 0; i < 6; i++) injected_at[i] = -1;
      for (int cycle = 0; cycle < 240; cycle++) begin
        int pick;
        pick = (cycle - 30) / 35;
        if (cycle >= 30 && (cycle - 30) % 35 == 0 && pick < 6) begin
          int first;
          first = pick * 2;
          push_pair(sources[first], sources[first + 1]);
          injected_at[pick] = fetch_queue.size();
        end else begin
          push_pair(base + line_t'(stream), base + line_t'(stream + 1));
          stream += 2;
        end
      end

      // acceptance edges of the injected pairs
      for (int i = 0; i < 6; i++) accepted[i] = -1;
      begin
        int seen_beats;
        seen_beats = 0;
        while (fetch_queue.size() > 0) begin
          int queued_before;
          queued_before = fetch_queue.size();
          tick(1);
          if (fetch_queue.size() < queued_before) begin
            seen_beats++;
            for (int i = 0; i < 6; i++) if (injected_at[i] == seen_beats) accepted[i] = last_accept_edge;
          end
        end
      end
      ready_mode = READY_HIGH;
      wait_idle(20);

      // every target requested, behind at most SEQ_LIMIT sequential lines and those already issued
      for (int i = 0; i < 12; i++) begin
        int handshake_index;
        int sequential_before;
        bit is_target;
        handshake_index = -1;
        for (int j = from; j < requests.size(); j++) if (requests[j].line == targets[i] && handshake_index < 0) handshake_index = j;
        if (handshake_index < 0) begin
          bench_fail($sformatf("priority phase %0d: table target %h of line %h dropped while the queue had room", phase, targets[i], sources[i]));
          continue;
        end
        sequential_before = 0;
        for (int j = from; j < handshake_index; j++) begin
          if (requests[j].at <= accepted[i / 2] + ADMIT_EDGES) continue;
          is_target = 0;
          for (int t = 0; t < 12; t++) if (requests[j].line == targets[t]) is_target = 1;
          if (!is_target) sequential_before++;
        end
        if (sequential_before > limit + OUTPUT_ENTRIES)
          bench_fail($sformatf("priority phase %0d: table target %h waited behind %0d sequential lines, expected at most SEQ_LIMIT %0d and the %0d in the output buffer", phase, targets[i], sequential_before, limit, OUTPUT_ENTRIES));
      end
    end

    // a burst of table hits with the L2 stalled fills the queue with targets, none dropped
    configure(2, 32'd4);
    go_exact();
    flush_filter();
    wait_idle(20);
    from = mark();
    ready_mode = READY_LOW;
    base = fresh_line();
    for (int i = 0; i < 6; i++) begin
      push_pair(sources[2 * i], sources[2 * i + 1]);
      push_pair(base + line_t'(4 * i), base + line_t'(4 * i + 1));
    end
    wait_fetch_done();
    tick(30);
    ready_mode = READY_HIGH;
    wait_idle(20);
    for (int i = 0; i < 12; i++) expect_requested("burst of table hits with the L2 stalled", from, targets[i]);

    // sequential admission at the SEQ_LIMIT boundary while the last edge's lines are still pending
    for (int depth = 1; depth <= 4; depth++) begin
      configure(3, 32'(depth));
      for (int limit = 1; limit <= 6; limit++) begin
        line_t runs [3];
        int room;
        configure(2, 32'(limit));
        go_exact();
        from = mark();
        ready_mode = READY_LOW;
        foreach (runs[i]) begin
          runs[i] = fresh_line();
          push_block(runs[i]);
        end
        wait_fetch_done();
        tick(12);
        ready_mode = READY_HIGH;
        wait_idle(14);
        expected.delete();
        room = limit;
        foreach (runs[i]) begin
          int admitted;
          admitted = depth < room ? depth : room;
          for (int line = 1; line <= admitted; line++) expected.push_back(runs[i] + line_t'(line));
          room -= admitted;
        end
        expect_lines($sformatf("runs on consecutive edges with the L2 stalled, depth %0d, SEQ_LIMIT %0d", depth, limit), from, expected);
        if (!model.exact) bench_fail($sformatf("SEQ_LIMIT %0d boundary: exact comparison lost (%s)", limit, model.exact_lost));
      end
    end
    configure(2, 32'd4);
    configure(3, 32'd4);
  endtask

  // Refused sequential lines are proposed again. At depth 8 and SEQ_LIMIT 4 a new run proposes
  // L+1 to L+4, which fill the queue, and the next block's L+5 to L+8 are refused.
  task automatic test_refill();
    line_t start;
    line_t expected [$];
    line_t table_sources [$];
    line_t table_targets [$];
    int from;
    start_run();
    configure(3, 32'd8);
    go_exact();

    // one block every PACE edges from line L on; from two edges a block, L+1 to L+8 come back
    // before the stream reaches them
    for (int pace = 1; pace <= 4; pace++) begin
      start = fresh_line();
      from = mark();
      for (int i = 0; i < 16; i++) begin
        push_block(start + line_t'(i));
        push_fetch_gap(pace - 1);
      end
      wait_fetch_done();
      wait_idle(20);
      if (pace > 1) for (int i = 1; i <= 8; i++)
        expect_requested($sformatf("refused line L+%0d with a block every %0d edges", i, pace), from, start + line_t'(i));
      if (!model.exact) bench_fail($sformatf("refill, a block every %0d edges: exact comparison lost (%s)", pace, model.exact_lost));
    end

    // the same with two blocks an edge, and with a loop back into the run
    for (int pace = 1; pace <= 3; pace++) begin
      start = fresh_line();
      for (int i = 0; i < 8; i++) begin
        push_pair(start + line_t'(2 * i), start + line_t'(2 * i + 1));
        push_fetch_gap(pace - 1);
        if (i == 3) begin
          push_block(start + 2);
          push_fetch_gap(pace);
        end
      end
      wait_fetch_done();
      wait_idle(20);
      if (!model.exact) bench_fail($sformatf("refill, pairs every %0d edges: exact comparison lost (%s)", pace, model.exact_lost));
    end

    // Lines that find no candidate slot behind table targets are refused as well, and the next
    // block of the run proposes them again: behind two targets from L+3 on, behind one from L+4.
    // Bit 9 of those lines is 0 in the first round and 1 in the second.
    configure(2, 32'd32);
    configure(3, 32'd4);
    for (int i = 0; i < 8; i++) begin
      line_t source;
      source = fresh_in_bank(i % 4);
      source[9:6] = (i < 4) ? 4'h0 : 4'hF;
      if (i >= 4) source[5:2] = 4'h0;
      table_sources.push_back(source);
      table_targets.push_back(fresh_line());
    end
    teach_batch(table_sources, table_targets);
    flush_filter();
    go_exact();
    for (int round = 0; round < 2; round++) begin
      line_t second;
      line_t single;
      second = table_sources[4 * round + 2];
      single = table_sources[4 * round + 3];
      from = mark();
      push_pair(table_sources[4 * round], second);
      push_fetch_gap(6);
      push_block(second + 1);
      wait_idle(20);
      run_lines(second + 1, 5, expected);
      expected.push_front(table_targets[4 * round + 2]);
      expected.push_front(table_targets[4 * round]);
      expect_lines($sformatf("sequential lines without a slot behind two table targets, round %0d", round), from, expected);
      from = mark();
      push_block(single);
      push_fetch_gap(6);
      push_block(single + 1);
      wait_idle(20);
      run_lines(single + 1, 5, expected);
      expected.push_front(table_targets[4 * round + 3]);
      expect_lines($sformatf("sequential line without a slot behind one table target, round %0d", round), from, expected);
    end
    if (!model.exact) bench_fail($sformatf("refill after the candidate stage: exact comparison lost (%s)", model.exact_lost));
    configure(2, 32'd4);
  endtask

  task automatic measure_lookups(string what, int edges);
    longint start_blocks;
    real rate;
    start_blocks = accepted_blocks;
    tick(edges);
    rate = real'(accepted_blocks - start_blocks) / real'(edges);
    $display("%s: %0.4f lookups per cycle", what, rate);
    if (rate < 1.99) bench_fail($sformatf("%s: expected at least 1.99 lookups per cycle, seen %0.4f", what, rate));
  endtask

  function automatic bit same_lines(line_t seen [$], line_t expected [$]);
    if (seen.size() != expected.size()) return 0;
    foreach (seen[i]) if (seen[i] != expected[i]) return 0;
    return 1;
  endfunction

  // Two recent-lookup answers and two bank results reach the candidate stage in one cycle. Two
  // untrained lines ahead of the answered ones hold their bank for two edges, so the answered
  // lines wait a cycle and then match the buffer. In the bank 0 round the third slot carries a
  // table target whose useful bit was 0 at lookup, and its first hit must protect it from
  // replacement.
  task automatic answers_with_bank_results();
    for (int bank = 0; bank < 4; bank++) begin
      line_t answered [2];
      line_t read [2];
      line_t sources [$];
      line_t targets [$];
      line_t row_lines [4];
      line_t row_targets [4];
      line_t order [$];
      line_t swapped [$];
      line_t seen [$];
      int row;
      int from;
      row = below(256);
      foreach (answered[i]) answered[i] = fresh_in_bank(bank);
      read[0] = (bank == 0) ? line_at(1, row, 19'h200) : fresh_in_bank((bank + 1) % 4);
      read[1] = fresh_in_bank((bank + 2) % 4);
      foreach (answered[i]) sources.push_back(answered[i]);
      foreach (read[i]) sources.push_back(read[i]);
      foreach (sources[i]) targets.push_back(fresh_line());
      if (bank == 0) begin
        for (int way = 1; way < 4; way++) begin
          row_lines[way] = line_at(1, row, 19'h200 + way);
          row_targets[way] = fresh_line();
          sources.push_back(row_lines[way]);
          targets.push_back(row_targets[way]);
        end
      end
      teach_batch(sources, targets);

      // Answered lines into the buffer, targets never requested. The first goes in beside a line
      // of another bank, so that two results enter the buffer in one cycle, and two single results
      // follow. All four entries are then in use, and the first answered line is the oldest.
      configure(0, 32'hC);
      push_pair(answered[0], fresh_in_bank((bank + 3) % 4));
      push_block(answered[1]);
      push_block(fresh_in_bank((bank + 1) % 4));
      wait_idle(12);
      configure(0, 32'hD);

      from = mark();
      push_pair(fresh_in_bank(bank), fresh_in_bank(bank));
      push_pair(answered[0], answered[1]);
      push_pair(read[0], read[1]);
      wait_fetch_done();
      wait_idle(20);

      // bank order; the two answers share a bank, so either may come first
      for (int b = 0; b < 4; b++) begin
        if (b == bank) begin
          order.push_back(targets[0]);
          order.push_back(targets[1]);
          swapped.push_back(targets[1]);
          swapped.push_back(targets[0]);
        end
        for (int i = 0; i < 2; i++) if (read[i][1:0] == 2'(b)) begin
          order.push_back(targets[2 + i]);
          swapped.push_back(targets[2 + i]);
        end
      end
      requested_since(from, seen);
      if (!same_lines(seen, order) && !same_lines(seen, swapped))
        bench_fail($sformatf("two buffer answers and two bank results in one cycle, bank %0d: expected requests %s in bank order, seen %s", bank, line_list(order), line_list(seen)));

      if (bank == 0) begin
        line_t extra;
        line_t extra_target;
        tick(10);
        push_event(FIRST_HIT, targets[2]);
        wait_idle(30);
        extra = line_at(1, row, 19'h204);
        extra_target = fresh_line();
        teach(extra, extra_target);
        probe(row_lines[1], from);
        expect_absent("useful bit set by a first hit on the third slot's target, so way 1 is replaced", from, row_targets[1]);
        probe(extra, from);
        expect_requested("new entry in way 1", from, extra_target);
      end
    end
    configure(0, 32'hF);
    wait_idle(20);
  endtask

  // A block written into a queue slot is matched against the buffer by its own line, not by
  // what the slot held before. Slot 3 is left holding a buffered line S, whose target has never
  // been requested. A lone block then takes slot 0, so the next pair lands on slots 1 and 2,
  // and lane 1 in slot 2 waits a cycle behind lane 0 for their bank: it must read the bank and
  // find nothing.
  task automatic stale_slot_line();
    line_t buffered;
    line_t buffered_target;
    line_t sources [$];
    line_t targets [$];
    int from;
    buffered = fresh_in_bank(0);
    buffered_target = fresh_line();
    sources.push_back(buffered);
    targets.push_back(buffered_target);
    teach_batch(sources, targets);
    configure(0, 32'hC);
    push_pair(fresh_in_bank(1), fresh_in_bank(2));
    push_pair(fresh_in_bank(3), buffered);
    wait_idle(12);
    configure(0, 32'hD);
    from = mark();
    push_block(fresh_in_bank(1));
    push_pair(fresh_in_bank(2), fresh_in_bank(2));
    wait_idle(20);
    expect_absent("untrained lines in queue slots that held a buffered line", from, buffered_target);
    configure(0, 32'hF);
  endtask

  // The buffer keeps the results of the last four bank reads, two of them from one cycle. Line
  // Z then waits behind three untrained lines of its bank and is answered by the buffer, so its
  // target comes a cycle ahead of that of line W, looked up two edges later in a lower bank.
  task automatic buffer_holds_four();
    line_t answered;
    line_t later;
    line_t sources [$];
    line_t targets [$];
    line_t expected [$];
    int from;
    answered = fresh_in_bank(2);
    later = fresh_in_bank(0);
    sources = '{answered, later};
    targets = '{fresh_line(), fresh_line()};
    teach_batch(sources, targets);
    configure(0, 32'hC);
    push_pair(answered, fresh_in_bank(1));
    push_block(fresh_in_bank(3));
    push_block(fresh_in_bank(0));
    wait_idle(12);
    configure(0, 32'hD);
    from = mark();
    push_pair(fresh_in_bank(2), fresh_in_bank(2));
    push_pair(fresh_in_bank(2), answered);
    push_fetch_gap(1);
    push_block(later);
    wait_idle(20);
    expected = '{targets[0], targets[1]};
    expect_lines("line answered by the buffer after two results entered it in one cycle", from, expected);
    configure(0, 32'hF);
  endtask

  task automatic test_bank_loop();
    line_t x;
    line_t y;
    line_t pattern [$];
    line_t target;
    line_t lines [$];
    int from;
    longint k;
    start_run();
    model.release_exact();
    answers_with_bank_results();
    stale_slot_line();
    buffer_holds_four();

    // X, Y, X with one bank
    x = fresh_in_bank(2);
    y = x + 42'h40;
    pattern = '{x, y, x};
    for (int i = 0; i < 1200; i++) lines.push_back(pattern[i % 3]);
    for (int i = 0; i < 600; i++) push_pair(lines[2 * i], lines[2 * i + 1]);
    tick(100);
    measure_lookups("X, Y, X loop in one bank", 400);
    fetch_queue.delete();
    wait_idle(20);
    for (int i = 0; i < 500; i++) push_pair(x + 42'h80, y + 42'h80);
    tick(50);
    measure_lookups("X, Y pairs in one bank", 400);
    fetch_queue.delete();
    wait_idle(20);

    // a training write completes during a one-line loop
    x = fresh_in_bank(1);
    target = fresh_in_bank(3);
    push_block(x);
    push_block(target);
    for (int i = 0; i < 400; i++) push_pair(x, x);
    tick(6);
    from = mark();
    push_event(MISS, target);
    tick(1);
    k = last_event_edge;
    measure_lookups("one-line loop", 150);
    wait_fetch_done();
    wait_idle(20);
    expect_requested("training write during a one-line loop", from, target);
    foreach (requests[i]) if (i >= from && requests[i].line == target && requests[i].at > k + 90)
      bench_fail($sformatf("training write during a one-line loop: expected the target requested by edge %0d, seen at %0d", k + 90, requests[i].at));

    // a training write waits at most 16 cycles for a bank that every lookup uses
    x = fresh_in_bank(0);
    target = fresh_in_bank(2);
    push_block(x);
    push_block(target);
    y = fresh_in_bank(0);
    for (int i = 0; i < 100; i++) push_pair(y + line_t'(8 * i), y + line_t'(8 * i + 4));
    tick(8);
    push_event(MISS, target);
    tick(1);
    k = last_event_edge;
    wait_edge(k + 60);
    from = mark();
    push_pair(x, y + 42'h1000);
    for (int i = 0; i < 20; i++) push_pair(y + line_t'(8 * i + 42'h2000), y + line_t'(8 * i + 42'h2004));
    wait_fetch_done();
    wait_idle(20);
    expect_requested("training write in a bank that lookups saturate", from, target);

    // same-bank pairs of trained lines: every lookup is made, oldest first
    begin
      line_t sources [$];
      line_t targets [$];
      line_t batch_sources [$];
      line_t batch_targets [$];
      for (int batch = 0; batch < 2; batch++) begin
        batch_sources.delete();
        batch_targets.delete();
        for (int i = 0; i < 8; i++) begin
          batch_sources.push_back(fresh_in_bank(1));
          batch_targets.push_back(fresh_line());
        end
        teach_batch(batch_sources, batch_targets);
        foreach (batch_sources[i]) begin
          sources.push_back(batch_sources[i]);
          targets.push_back(batch_targets[i]);
        end
      end
      from = mark();
      for (int i = 0; i < 8; i++) push_pair(sources[2 * i], sources[2 * i + 1]);
      wait_fetch_done();
      wait_idle(20);
      expect_order("same-bank pairs of trained lines", from, targets);
    end

    // every bank in turn behind a deep lookup queue, with trained lines throughout
    for (int bank = 0; bank < 4; bank++) begin
      line_t sources [$];
      line_t targets [$];
      line_t batch_sources [$];
      line_t batch_targets [$];
      line_t filler_line;
      for (int batch = 0; batch < 2; batch++) begin
        batch_sources.delete();
        batch_targets.delete();
        for (int i = 0; i < 7; i++) begin
          batch_sources.push_back(fresh_in_bank(bank));
          batch_targets.push_back(fresh_line());
        end
        teach_batch(batch_sources, batch_targets);
        foreach (batch_sources[i]) begin
          sources.push_back(batch_sources[i]);
          targets.push_back(batch_targets[i]);
        end
      end
      from = mark();
      filler_line = fresh_in_bank(bank);
      for (int i = 0; i < 14; i += 2) begin
        push_pair(sources[i], sources[i + 1]);
        if (i % 4 == 0) push_pair(filler_line + line_t'(8 * i), fresh_in_bank((bank + 1 + i) % 4));
        else push_pair(filler_line + line_t'(8 * i), filler_line + line_t'(8 * i + 4));
      end
      wait_fetch_done();
      wait_idle(20);
      expect_order($sformatf("trained lines behind a deep lookup queue in bank %0d", bank), from, targets);
    end

    // Results answered by the recent-lookup buffer. The lines are looked up first with table
    // prefetch disabled, so their targets have never been requested. The buffer answers only
    // lines that have waited a cycle, so the last rounds queue them behind their own bank.
    for (int round = 0; round < 4; round++) begin
      line_t buffered [$];
      line_t buffered_targets [$];
      line_t fresh_sources [$];
      line_t fresh_targets [$];
      int bank;
      bank = below(4);
      for (int i = 0; i < 4; i++) begin
        buffered.push_back(round >= 2 ? fresh_in_bank(bank) : fresh_in_bank(i));
        buffered_targets.push_back(fresh_line());
      end
      teach_batch(buffered, buffered_targets);
      if (round == 2) begin
        for (int i = 0; i < 6; i++) begin
          fresh_sources.push_back(fresh_in_bank(bank));
          fresh_targets.push_back(fresh_line());
        end
        teach_batch(fresh_sources, fresh_targets);
      end
      configure(0, 32'hE);
      foreach (buffered[i]) push_block(buffered[i]);
      wait_idle(12);
      configure(0, 32'hF);
      from = mark();
      if (round == 0) begin
        push_pair(buffered[0], buffered[1]);
        push_pair(buffered[2], buffered[3]);
      end else if (round == 1) begin
        push_block(buffered[0]);
        push_lane1(buffered[1]);
        push_pair(buffered[3], buffered[2]);
      end else if (round == 2) begin
        for (int i = 0; i < 4; i++) begin
          if (i % 2 == 0) push_pair(buffered[i], fresh_sources[i]);
          else push_pair(fresh_sources[i], buffered[i]);
        end
        push_pair(fresh_sources[4], fresh_sources[5]);
      end else begin
        push_pair(buffered[0], buffered[1]);
        push_pair(buffered[2], buffered[3]);
      end
      wait_fetch_done();
      wait_idle(20);
      foreach (buffered_targets[i]) expect_requested($sformatf("target answered by the recent-lookup buffer, round %0d", round), from, buffered_targets[i]);
      foreach (fresh_targets[i]) expect_requested("target read from a bank behind buffered lookups", from, fresh_targets[i]);
    end

    // training writes into a set that lookups read every cycle
    begin
      line_t set_sources [$];
      line_t set_targets [$];
      line_t rotation [$];
      int row;
      row = below(256);
      for (int i = 0; i < 3; i++) begin
        set_sources.push_back(line_at(3, row, 19'h11 + i));
        set_targets.push_back(fresh_line());
      end
      teach_batch(set_sources, set_targets);
      x = line_at(3, row, 19'h20);
      target = fresh_line();
      foreach (set_sources[i]) rotation.push_back(set_sources[i]);
      for (int i = 0; i < 3; i++) rotation.push_back(line_at(3, row, 19'h31 + i));
      rotation.push_back(x);
      push_block(x);
      push_block(target);
      for (int i = 0; i < 140; i++) push_block(rotation[i % rotation.size()]);
      tick(5);
      from = mark();
      push_event(MISS, target);
      wait_fetch_done();
      wait_idle(20);
      expect_requested("training write into a set read every cycle", from, target);
      flush_filter();
      for (int i = 0; i < 3; i++) begin
        probe(set_sources[i], from);
        expect_requested("other ways of a set kept across its training write", from, set_targets[i]);
      end
    end
  endtask

  // EVENTS TEST HELPERS

  int region_count = 0;

  task automatic build_region(ref line_t region [$], input int depth);
    line_t base;
    int from;
    line_t seen [$];
    region_count++;
    base = {13'(below(8192)), 20'(region_count * 7 + 1), 9'd0};
    go_exact();
    from = mark();
    for (int i = 0; i < 136; i++) push_block(base + line_t'(i));
    wait_fetch_done();
    wait_idle(16);
    requested_since(from, seen);
    region = seen;
    if (seen.size() != 135 + depth) bench_fail($sformatf("record region at %h: expected %0d sequential requests, seen %0d", base, 135 + depth, seen.size()));
  endtask

  function automatic void pick_macro(line_t region [$], int macro, ref line_t picked [$]);
    picked.delete();
    foreach (region[i]) if (region[i][1:0] == 2'(macro)) picked.push_back(region[i]);
  endfunction

  task automatic probe_depth(int expected_depth, string what);
    line_t x;
    line_t expected [$];
    int from;
    region_count++;
    x = {13'(below(8192)), 20'(region_count * 7 + 3), 9'd480};
    go_exact();
    probe(x, from);
    run_lines(x + 1, expected_depth, expected);
    expect_lines($sformatf("sequential depth %s", what), from, expected);
  endtask

  // pads the epoch with filler pairs so that exactly 1,024 events are sent
  task automatic finish_epoch(int sent);
    while (sent + 2 <= 1024) begin
      push_event_pair(MISS, filler(below(4)), FIRST_HIT, filler(below(4)));
      sent += 2;
    end
    if (sent < 1024) push_event(MISS, filler(below(4)));
    wait_idle(20);
  endtask

  task automatic test_events();
    line_t region [$];
    line_t lines [$];
    int sent;
    power_on();

    // events during the clear are not counted
    tick(20);
    for (int i = 0; i < 100; i++) push_event_pair(MISS, filler(below(4)), FIRST_HIT, filler(below(4)));
    wait_clear();
    configure(2, 32'd32);
    go_exact();

    // epoch 1: nothing found lowers the depth; the 1,024th event ends the epoch
    for (int i = 0; i < 511; i++) push_event_pair(MISS, filler(i % 4), MISS, filler((i + 1) % 4));
    push_event(MISS, filler(0));
    wait_idle(20);
    probe_depth(4, "after 1,023 counted events");
    push_event(MISS, filler(1));
    wait_idle(20);
    probe_depth(3, "after an epoch with no useful or late events");

    // epoch 2: both lanes on one macro every cycle, lane 1 dropped after the first edge
    build_region(region, 3);
    pick_macro(region, 2, lines);
    for (int i = 0; i < 511; i++) push_event_pair(MISS, filler(2), MISS, lines[i % lines.size()]);
    push_event_pair(MISS, filler(2), MISS, filler(2));
    wait_idle(20);
    probe_depth(2, "after same-macro pairs with lane 1 on records (one late)");

    // epoch 3: lane 0 of the pairs always looked up, 32 late
    build_region(region, 2);
    pick_macro(region, 1, lines);
    for (int i = 0; i < 32; i++) push_event_pair(MISS, lines[i], MISS, filler(1));
    finish_epoch(64);
    probe_depth(3, "after 32 late events");

    // epoch 4: 31 late holds
    build_region(region, 3);
    pick_macro(region, 3, lines);
    for (int i = 0; i < 31; i++) push_event_pair(MISS, lines[i], MISS, filler(3));
    finish_epoch(62);
    probe_depth(3, "after 31 late events");

    // epoch 5: pairs on one macro every other cycle are both looked up, 32 late
    build_region(region, 3);
    pick_macro(region, 0, lines);
    for (int i = 0; i < 16; i++) begin
      push_event_pair(MISS, lines[2 * i], MISS, lines[2 * i + 1]);
      push_event_gap(1);
    end
    finish_epoch(32);
    probe_depth(4, "after 16 same-macro pairs every other cycle, all late");

    // epoch 6: 10 useful and 6 late hold
    build_region(region, 4);
    for (int i = 0; i < 10; i++) push_event(FIRST_HIT, region[i]);
    for (int i = 10; i < 16; i++) push_event(MISS, region[i]);
    finish_epoch(16);
    probe_depth(4, "after 10 useful and 6 late events");

    // epoch 7: 10 useful and 5 late lower
    build_region(region, 4);
    for (int i = 0; i < 10; i++) push_event(FIRST_HIT, region[i]);
    for (int i = 10; i < 15; i++) push_event(MISS, region[i]);
    finish_epoch(15);
    probe_depth(3, "after 10 useful and 5 late events");

    // epoch 8: a record is used once, so re-misses after useful hits count nothing, on every
    // record macro
    build_region(region, 3);
    for (int i = 0; i < 8; i++) push_event(FIRST_HIT, region[i]);
    push_event_gap(10);
    for (int j = 0; j < 4; j++) for (int i = 0; i < 8; i++) push_event(MISS, region[i]);
    finish_epoch(40);
    probe_depth(2, "after 8 useful hits and 32 re-misses on the same lines");

    // epoch 9: a first hit sampled at the handshake edge of its line finds the old record
    build_region(region, 2);
    for (int i = 0; i < 14; i++) push_event(FIRST_HIT, region[i]);
    wait_idle(12);
    begin
      line_t x;
      region_count++;
      x = {13'(below(8192)), 20'(region_count * 7 + 5), 9'd300};
      ready_mode = READY_LOW;
      push_block(x);
      wait_fetch_done();
      tick(8);
      if (!last_req_valid || l2_req_line != x + 1) bench_fail($sformatf("event at a handshake: expected line %h waiting", x + 1));
      ready_once = 1;
      push_event(FIRST_HIT, x + 1);
      tick(1);
      ready_mode = READY_HIGH;
      wait_idle(12);
      push_event(FIRST_HIT, region[14]);
      wait_idle(12);
    end
    finish_epoch(16);
    probe_depth(1, "after 15 useful hits and one first hit sampled at the handshake edge of its line");

    // epoch 10: nothing found at depth 1 leaves the depth at 1
    finish_epoch(0);
    probe_depth(1, "after an epoch with nothing found at depth 1");

    // epoch 11: adaptive depth off, then DEPTH writes
    configure(0, 32'h7);
    build_region(region, 1);
    for (int i = 0; i < 40; i++) push_event(MISS, region[i]);
    finish_epoch(40);
    probe_depth(1, "with adaptive depth disabled after 40 late events");
    configure(3, 32'd3);
    probe_depth(3, "after DEPTH 3");
    configure(3, 32'd0);
    probe_depth(1, "after DEPTH 0");
    configure(0, 32'hF);
  endtask

  // RECORD RACE

  // read edge against handshake edge h, as text
  function automatic string read_at(int offset);
    if (offset == 0) return "at edge h";
    return $sformatf("at edge h%s%0d", (offset < 0) ? "+" : "-", (offset < 0) ? -offset : offset);
  endfunction

  // Times a handshake against an event on the same record index: the event is sampled at edge
  // k and read at k+2, and the request waiting at the output is accepted at edge k+2+offset.
  task automatic race(bit kind, line_t line, int offset, line_t waiting);
    longint k;
    longint h;
    longint last;
    int from;
    from = mark();
    k = edge_index + 6;
    h = k + 2 + offset;
    last = (k > h) ? k : h;
    while (edge_index < last) begin
      if (edge_index + 1 == k) push_event(kind, line);
      if (edge_index + 1 == h) ready_once = 1;
      tick(1);
    end
    if (requests.size() != from + 1 || requests[from].line != waiting || requests[from].at != h)
      bench_fail($sformatf("record race: expected the handshake of line %h at edge h=%0d, with the read of the event %s", waiting, h, read_at(offset)));
  endtask

  task automatic present(line_t block, line_t expected);
    ready_mode = READY_LOW;
    push_block(block);
    wait_fetch_done();
    tick(10);
    if (!last_req_valid || l2_req_line != expected) bench_fail($sformatf("record race: expected line %h waiting at the output", expected));
  endtask

  // Lines A and B share line[8:0]. A's record is valid, an event on A is read, and B's request is
  // accepted at every offset around that read. B's record must stay valid, so that its first hit
  // is counted useful, or, for a table target, sets the entry's useful bit.
  task automatic test_records();
    line_t region [$];
    line_t a_lines [8];
    int offsets [8];
    int from;
    offsets = '{-5, -4, -3, -2, -1, 0, 1, 2};
    start_run();
    configure(2, 32'd32);

    // sequential B: the event on A (a demand miss) counts as late only when read at or before
    // h+2, which an epoch of 31 other late events shows, and B's first hit then completes 16 useful
    for (int i = 0; i < 8; i++) begin
      line_t a;
      line_t b;
      bit counted;
      int base;
      configure(3, 32'd3);
      if (i % 3 == 0) build_region(region, 3);
      base = (i % 3) * 46;
      go_exact();
      a = fresh_line();
      a[8:0] = 9'(300 + 8 * i);
      b = a + (line_t'(1 + below(4096)) << 9);
      probe(a - 1, from);
      expect_requested("record of line A", from, a);
      present(b - 1, b);
      race(MISS, a, offsets[i], b);
      ready_mode = READY_HIGH;
      wait_idle(12);
      counted = offsets[i] >= -2;
      for (int j = 0; j < 31; j++) push_event(MISS, region[base + j]);
      finish_epoch(32);
      probe_depth(counted ? 4 : 3, $sformatf("after 31 late events and a demand miss on A read %s, B accepted at h", read_at(offsets[i])));
      push_event(FIRST_HIT, b);
      for (int j = 31; j < 46; j++) push_event(FIRST_HIT, region[base + j]);
      finish_epoch(16);
      probe_depth(counted ? 4 : 3, $sformatf("after 15 useful events and the first hit on B, accepted at h with the read on A %s", read_at(offsets[i])));
    end

    // table B: its first hit sets the useful bit of its way, which then outlives way 1
    configure(3, 32'd4);
    for (int i = 0; i < 8; i++) begin
      a_lines[i] = fresh_line();
      a_lines[i][8:0] = 9'(400 + 8 * i);
      probe(a_lines[i] - 1, from);
      expect_requested("record of line A", from, a_lines[i]);
    end
    configure(0, 32'hD);
    for (int i = 0; i < 8; i++) begin
      line_t sources [5];
      line_t targets [5];
      int row;
      row = (37 * i + 11) % 256;
      for (int w = 0; w < 5; w++) begin
        sources[w] = line_at(i % 4, row, 19'h100 + w);
        targets[w] = fresh_line();
      end
      targets[0][8:0] = a_lines[i][8:0];
      for (int w = 0; w < 4; w++) teach(sources[w], targets[w]);
      go_exact();
      present(sources[0], targets[0]);
      race(MISS, a_lines[i], offsets[i], targets[0]);
      ready_mode = READY_HIGH;
      wait_idle(12);
      push_event(FIRST_HIT, targets[0]);
      wait_idle(30);
      teach(sources[4], targets[4]);
      probe(sources[1], from);
      expect_absent($sformatf("useful bit of table target B, accepted at h with the read on A %s, so way 1 is replaced", read_at(offsets[i])), from, targets[1]);
      probe(sources[4], from);
      expect_requested("new entry in way 1", from, targets[4]);
    end
    configure(0, 32'hF);
  endtask

  task automatic test_tags();
    line_t base;
    int from;
    int count;
    bit [4:0] tag;
    longint k;
    start_run();
    go_exact();
    l2_mode = L2_HOLD;

    // issue stops at 32 outstanding
    base = fresh_line();
    from = mark();
    for (int i = 0; i < 120; i++) push_block(base + line_t'(i));
    tick(80);
    if (requests.size() - from != 32) bench_fail($sformatf("tags: expected exactly 32 requests with completions held, seen %0d", requests.size() - from));
    tick(20);
    if (last_req_valid) bench_fail("tags: request presented with all 32 tags outstanding");

    // one completion lets one request through, with that tag
    from = mark();
    tag = held_tags[5];
    held_tags.delete(5);
    schedule_completion(edge_index + 1, tag);
    tick(1);
    k = edge_index + 1;
    tick(12);
    if (requests.size() - from != 1) bench_fail($sformatf("tags: expected one request after one completion, seen %0d", requests.size() - from));
    else if (requests[from].tag != tag) bench_fail($sformatf("tags: expected the freed tag %0d, seen %0d", tag, requests[from].tag));

    // completion and handshake of one tag at one edge: the completion is ignored
    ready_mode = READY_LOW;
    tag = held_tags[0];
    held_tags.delete(0);
    schedule_completion(edge_index + 1, tag);
    tick(10);
    if (!last_req_valid || l2_req_tag != tag) bench_fail($sformatf("tags: expected a request waiting with tag %0d", tag));
    packet_queue.push_back(completion_packet(tag));
    ready_once = 1;
    tick(1);
    from = mark();
    tick(20);
    if (requests.size() != from) bench_fail("tags: completion at the handshake edge of its tag must be ignored");

    // a completion for the tag of a waiting request is ignored
    tag = held_tags[0];
    held_tags.delete(0);
    schedule_completion(edge_index + 1, tag);
    tick(10);
    packet_queue.push_back(completion_packet(l2_req_tag));
    tick(4);
    ready_once = 1;
    tick(1);
    from = mark();
    tick(20);
    if (requests.size() != from) bench_fail("tags: completion for a tag not outstanding must be ignored");

    // kinds 2 and 3 are ignored, even with an outstanding tag in [4:0]
    tag = held_tags[3];
    packet_queue.push_back({2'b10, 2'b00, 4'd2, 51'h0, tag});
    packet_queue.push_back({2'b11, 2'b00, 4'd2, 51'h0, tag});
    packet_queue.push_back({2'b11, 2'b00, 4'd3, 51'h0, tag});
    tick(20);
    if (requests.size() != from) bench_fail("tags: packets of kind 2 and 3 must be ignored");

    // completions drain back to back and issue resumes
    ready_mode = READY_HIGH;
    l2_mode = L2_FIXED;
    l2_latency = 30;
    from = mark();
    release_held(held_tags.size(), edge_index + 1);
    for (int i = 0; i < 40; i++) begin
      tick(1);
      if (i % 3 == 0) packet_queue.push_back(completion_packet(idle_tag()));
    end
    base = fresh_line();
    for (int i = 0; i < 80; i++) push_block(base + line_t'(i));
    wait_fetch_done();
    wait_idle(40);
    count = requests.size() - from;
    if (count < 60) bench_fail($sformatf("tags: expected issue to resume after the completions, seen %0d requests", count));
  endtask

  task automatic test_config();
    line_t s;
    line_t t;
    line_t x;
    line_t p [3];
    line_t q [3];
    line_t expected [$];
    int from;
    int count;
    start_run();
    go_exact();

    // table enable
    s = fresh_in_bank(1);
    t = fresh_line();
    teach(s, t);
    configure(0, 32'hE);
    go_exact();
    probe(s, from);
    expect_absent("table prefetch disabled", from, t);
    configure(0, 32'hF);
    go_exact();
    probe(s, from);
    expect_requested("table prefetch enabled again", from, t);

    // sequential enable: proposals suppressed, run state still tracked
    x = fresh_line();
    configure(0, 32'hD);
    go_exact();
    probe(x, from);
    expect_lines("sequential prefetch disabled", from, expected);
    configure(0, 32'hF);
    go_exact();
    probe(x + 1, from);
    expected.push_back(x + 5);
    expect_lines("run continued after sequential prefetch is enabled again", from, expected);

    // training enable
    configure(0, 32'hB);
    s = fresh_in_bank(2);
    t = fresh_line();
    teach(s, t);
    configure(0, 32'hF);
    go_exact();
    probe(s, from);
    expect_absent("training disabled", from, t);

    // thresholds against confidence 1, 2 and 3
    for (int i = 0; i < 3; i++) begin
      p[i] = fresh_in_bank(i);
      q[i] = fresh_line();
      for (int j = 0; j <= i; j++) teach(p[i], q[i]);
    end
    for (int level = 3; level >= 0; level--) begin
      configure(1, 32'hFFFF_FFFC | 32'(level));
      go_exact();
      flush_filter();
      for (int i = 0; i < 3; i++) begin
        probe(p[i], from);
        if (i + 1 >= ((level == 0) ? 1 : level)) expect_requested($sformatf("threshold %0d, confidence %0d", level, i + 1), from, q[i]);
        else expect_absent($sformatf("threshold %0d, confidence %0d", level, i + 1), from, q[i]);
      end
    end
    configure(1, 32'd1);

    // SEQ_LIMIT: lines waiting with the L2 stalled, plus those in the output buffer
    for (int i = 0; i < 7; i++) begin
      int limits [7];
      int limit;
      limits = '{0, 1, 6, 32, 40, 63, 8'h47};
      limit = limits[i];
      configure(2, 32'(limit));
      go_exact();
      from = mark();
      ready_mode = READY_LOW;
      x = fresh_line();
      for (int j = 0; j < 40; j++) push_pair(x + line_t'(2 * j), x + line_t'(2 * j + 1));
      wait_fetch_done();
      tick(10);
      ready_mode = READY_HIGH;
      wait_idle(20);
      count = requests.size() - from;
      begin
        int effective;
        effective = (limit & 63) > 32 ? 32 : (limit & 63);
        if (count != ((effective == 0) ? 0 : effective + OUTPUT_ENTRIES))
          bench_fail($sformatf("SEQ_LIMIT %0d: expected %0d requests after the stall, seen %0d", limit, (effective == 0) ? 0 : effective + OUTPUT_ENTRIES, count));
      end
    end

    // DEPTH: a run of three blocks asks for L+1 to L+2+D
    configure(2, 32'd32);
    for (int i = 0; i < 7; i++) begin
      int depths [7];
      int written;
      int effective;
      depths = '{0, 1, 2, 5, 8, 9, 15};
      written = depths[i];
      effective = written == 0 ? 1 : (written > 8 ? 8 : written);
      configure(3, 32'hFFFF_FFF0 | 32'(written));
      go_exact();
      x = fresh_line();
      from = mark();
      push_block(x);
      push_block(x + 1);
      push_block(x + 2);
      wait_fetch_done();
      wait_idle(14);
      run_lines(x + 1, 2 + effective, expected);
      expect_lines($sformatf("DEPTH written as %0d", written), from, expected);
    end

    // writes to other registers and bits outside the fields are ignored
    configure(3, 32'd4);
    for (int r = 4; r < 16; r++) write_config(r, 32'h0);
    packet_queue.push_back({2'b01, 2'b11, 4'd2, 24'hABCDEF, 32'h0000_0004});
    settle();
    go_exact();
    x = fresh_line();
    probe(x, from);
    run_lines(x + 1, 4, expected);
    expect_lines("writes to registers 4 to 15 ignored", from, expected);

    // a SEQ_LIMIT write during traffic takes effect within the allowed window
    model.release_exact();
    x = fresh_line();
    for (int j = 0; j < 300; j++) push_pair(x + line_t'(2 * j), x + line_t'(2 * j + 1));
    tick(60);
    write_config(2, 32'd0);
    tick(1);
    from = mark();
    tick(30);
    from = mark();
    tick(60);
    if (requests.size() != from) bench_fail($sformatf("SEQ_LIMIT 0 written during traffic: expected no requests from 30 edges after the write, seen %0d", requests.size() - from));
    write_config(2, 32'd4);
    tick(1);
    from = mark();
    tick(30);
    if (requests.size() - from < 10) bench_fail($sformatf("SEQ_LIMIT 4 written during traffic: expected requests to resume, seen %0d in 30 edges", requests.size() - from));
    fetch_queue.delete();
    wait_idle(20);
  endtask

  // Run decisions at every bit position, for lane 1 against lane 0 and for a block against the
  // run of earlier edges. A follow-up block shows where the run starts, since a block inside the
  // run proposes nothing new and a block outside starts a run of its own.
  task automatic run_decisions();
    for (int bit_index = 0; bit_index < 42; bit_index++) begin
      line_t base;
      line_t carried;
      base = fresh_line();
      base[41] = 1'b0;
      carried = base | ((line_t'(1) << bit_index) - 1);
      push_pair(base, base + (line_t'(1) << bit_index) + 1);
      push_block(base + 1);
      push_fetch_gap(4);
      base = fresh_line();
      base[41] = 1'b0;
      push_pair(base, base - (line_t'(1) << bit_index) + 1);
      push_block(base + 1);
      push_fetch_gap(4);
      push_pair(carried, carried + 1);
      push_block(carried);
      push_fetch_gap(4);
      carried = fresh_line() | ((line_t'(1) << bit_index) - 1);
      carried[41] = 1'b0;
      push_block(carried);
      push_block(carried + 1);
      push_block(carried);
      push_fetch_gap(4);
      wait_idle(10);
    end
    if (!model.exact) bench_fail($sformatf("run decisions at every bit position: exact comparison lost (%s)", model.exact_lost));
  endtask

  task automatic test_filter();
    line_t b;
    line_t x;
    line_t s;
    line_t s1;
    line_t s2;
    line_t t;
    line_t t1;
    line_t t2;
    line_t expected [$];
    int from;
    start_run();
    go_exact();
    run_decisions();

    // Lane 0 extends the run by one line and lane 1 falls back inside it, with lane 0 at the end
    // of a 16-line group: the unit proposes from lane 0's line + 1 up to lane 1's line + D.
    begin
      line_t end_of_group;
      end_of_group = fresh_line() | 42'hF;
      end_of_group[41] = 1'b0;
      go_exact();
      from = mark();
      push_block(end_of_group - 5);
      push_fetch_gap(6);
      push_pair(end_of_group, end_of_group - 2);
      wait_idle(20);
      expected = '{end_of_group - 4, end_of_group - 3, end_of_group - 2, end_of_group - 1, end_of_group + 1, end_of_group + 2};
      expect_lines("lane 1 behind lane 0 at the end of a 16-line group", from, expected);
    end

    configure(3, 32'd1);
    go_exact();

    // a line comes back only after FILTER_ENTRIES other allocations
    b = fresh_line();
    held_lines.push_back(b + 1);
    probe(b, from);
    expected = '{b + 1};
    expect_lines("first allocation of the window line", from, expected);
    for (int i = 0; i < FILTER_ENTRIES - 1; i++) begin
      push_block(fresh_line());
      push_fetch_gap(3);
    end
    wait_idle(14);
    probe(b, from);
    expected.delete();
    expect_lines($sformatf("line allocated %0d allocations ago", FILTER_ENTRIES - 1), from, expected);
    push_block(fresh_line());
    wait_idle(14);
    probe(b, from);
    expected.push_back(b + 1);
    expect_lines($sformatf("line allocated %0d allocations ago, still outstanding", FILTER_ENTRIES), from, expected);
    held_lines.delete();
    release_held(held_tags.size(), edge_index + 1);
    wait_idle(14);

    // candidates equal to lines admitted in the previous cycle, in each pending slot
    configure(3, 32'd4);
    configure(2, 32'd32);
    go_exact();
    for (int back = 1; back <= 4; back++) begin
      x = fresh_line();
      from = mark();
      push_block(x);
      push_block(x - line_t'(back));
      wait_idle(12);
      run_lines(x + 1, 4, expected);
      for (int i = back; i >= 1; i--) expected.push_back(x + 1 - line_t'(i));
      expect_lines($sformatf("block %0d lines back on the next edge", back), from, expected);
    end
    s = fresh_line();
    x = fresh_line();
    teach(s, x + 4);
    flush_filter();
    from = mark();
    push_block(x);
    push_block(s);
    wait_idle(12);
    expected = '{x + 1, x + 2, x + 3, x + 4, s + 1, s + 2, s + 3};
    expect_lines("table target equal to the fourth line admitted on the previous edge", from, expected);

    // The filter window at every alignment of its ring, with one to four lines written a cycle.
    // Blocks x - 1 and x then propose every line of the first block again.
    for (int depth = 1; depth <= 4; depth++) begin
      configure(3, 32'(depth));
      go_exact();
      for (int turn = 0; turn < FILTER_ENTRIES; turn++) begin
        x = fresh_line();
        from = mark();
        push_block(x);
        push_fetch_gap(2);
        push_block(x - 1);
        push_block(x);
        wait_idle(12);
        run_lines(x + 1, depth, expected);
        expected.push_back(x);
        expect_lines($sformatf("lines written into the filter ring, depth %0d, turn %0d", depth, turn), from, expected);
      end
    end
    configure(2, 32'd4);

    // two blocks of one edge in one line make one lookup
    x = fresh_line();
    from = mark();
    push_pair(x, x);
    wait_idle(14);
    run_lines(x + 1, 4, expected);
    expect_lines("two blocks in one line", from, expected);
    x = fresh_line();
    from = mark();
    push_lane1(x);
    wait_idle(14);
    run_lines(x + 1, 4, expected);
    expect_lines("block on lane 1 alone", from, expected);

    // a table target equal to a sequential line of the same cycle keeps the lower slot
    s = fresh_line();
    t = s + 2;
    teach(s, t);
    flush_filter();
    probe(s, from);
    expected = '{s + 2, s + 1, s + 3};
    expect_lines("table target equal to a sequential line", from, expected);
    s = fresh_line();
    t = s + 3;
    teach(s, t);
    flush_filter();
    configure(2, 32'd0);
    go_exact();
    probe(s, from);
    expected = '{s + 3};
    expect_lines("duplicate kept in the table slot with SEQ_LIMIT 0", from, expected);
    configure(2, 32'd4);
    go_exact();

    // a table target alone in its cycle is still recorded in the filter
    begin
      line_t lone_sources [$];
      line_t lone_targets [$];
      for (int bank = 0; bank < 4; bank++) begin
        lone_sources.push_back(fresh_in_bank(bank));
        lone_targets.push_back(fresh_line());
      end
      teach_batch(lone_sources, lone_targets);
      configure(0, 32'hD);
      go_exact();
      for (int bank = 0; bank < 4; bank++) begin
        probe(lone_sources[bank], from);
        expected = '{lone_targets[bank]};
        expect_lines($sformatf("table target alone, bank %0d", bank), from, expected);
        probe(lone_sources[bank], from);
        expected.delete();
        expect_lines($sformatf("table target alone again, bank %0d", bank), from, expected);
      end
      configure(0, 32'hF);
      go_exact();
    end

    // two table targets equal in one cycle, and targets in bank order
    s1 = fresh_in_bank(3);
    s2 = fresh_in_bank(0);
    t = fresh_line();
    teach(s1, t);
    teach(s2, t);
    t1 = fresh_line();
    t2 = fresh_line();
    s = fresh_in_bank(3);
    x = fresh_in_bank(1);
    teach(s, t1);
    teach(x, t2);
    flush_filter();
    from = mark();
    push_pair(s1, s2);
    wait_idle(14);
    expected = '{t, s2 + 1, s2 + 2};
    expect_lines("two equal table targets in one cycle", from, expected);
    from = mark();
    push_pair(s, x);
    wait_idle(14);
    expected = '{t2, t1, x + 1, x + 2};
    expect_lines("table targets in bank order, then sequential lines that fit", from, expected);
    from = mark();
    push_block(x + 1);
    wait_idle(14);
    expected = '{x + 3, x + 4, x + 5};
    expect_lines("sequential lines that did not fit are proposed again by the next block of the run", from, expected);
  endtask

  // Lines at the top of the 42-bit line space. Line arithmetic wraps through line 0, while the
  // unsigned compares of the run rule end a run there.
  task automatic test_line_top();
    line_t top;
    line_t seen [$];
    line_t expected [$];
    int from;
    top = '1;
    start_run();
    configure(2, 32'd32);
    configure(3, 32'd8);
    go_exact();

    // a stream through the top, a block every other edge, asks for every line once
    from = mark();
    for (int i = -9; i <= 5; i++) begin
      push_block(line_t'(i));
      push_fetch_gap(1);
    end
    wait_idle(20);
    requested_since(from, seen);
    for (int i = -8; i <= 13; i++) expect_requested($sformatf("line %0d from the top in a stream through line 0", i), from, line_t'(i));
    if (seen.size() != 22) bench_fail($sformatf("stream through line 0: expected 22 requests, seen %s", line_list(seen)));

    // runs that start on each of the last eight lines
    configure(3, 32'd4);
    for (int back = 0; back < 8; back++) begin
      flush_filter();
      go_exact();
      probe(top - line_t'(back), from);
      run_lines(top - line_t'(back) + 1, 4, expected);
      expect_lines($sformatf("new run %0d lines below the top", back), from, expected);
    end

    // a step from the line below the top to line 0 is a discontinuity and trains
    flush_filter();
    go_exact();
    teach(top - 1, '0);
    flush_filter();
    probe(top - 1, from);
    if (requests.size() == from || requests[from].line != '0)
      bench_fail("step from the line below the top to line 0: expected line 0 as a table target first");

    // lane 0 on the top line extends the run to F = top, so F + 1 is 0 and lane 1 a few lines
    // behind starts a run of its own
    flush_filter();
    go_exact();
    from = mark();
    push_block(top - 5);
    push_fetch_gap(6);
    push_pair(top, top - 2);
    wait_idle(20);
    expected = '{top - 4, top - 3, top - 2, top - 1, top, '0, 1};
    expect_lines("lane 1 behind lane 0 on the top line", from, expected);

    if (!model.exact) bench_fail($sformatf("line space top: exact comparison lost (%s)", model.exact_lost));
    configure(2, 32'd4);
  endtask

  task automatic test_random();
    longint end_edge;
    line_t sources [$];

    // exactly compared phase: trained lines, random stream, quiet configuration changes
    l2_mode = L2_RANDOM;
    l2_latency_min = 1;
    l2_latency_max = 60;
    start_run();
    go_exact();
    for (int batch = 0; batch < 2; batch++) begin
      line_t batch_sources [$];
      line_t batch_targets [$];
      for (int i = 0; i < 8; i++) begin
        batch_sources.push_back(fresh_in_bank(i % 4));
        batch_targets.push_back(fresh_line());
      end
      teach_batch(batch_sources, batch_targets);
      foreach (batch_sources[i]) sources.push_back(batch_sources[i]);
    end
    trained_sources = sources;
    random_cursor = fresh_line();
    for (int round = 0; round < 6; round++) begin
      if (round > 0) begin
        write_config(2, 32'(1 + below(40)));
        write_config(3, 32'(1 + below(8)));
        write_config(1, 32'(1 + below(2)));
        write_config(0, chance(70) ? 32'hF : (chance(50) ? 32'hE : 32'hD));
        l2_latency_max = chance(30) ? 250 : 60;
        settle();
      end
      ready_mode = READY_RANDOM;
      ready_percent = 40 + below(61);
      go_exact();
      exact_random_on = 1;
      tick(350);
      exact_random_on = 0;
      ready_mode = READY_HIGH;
      wait_idle(20, 4000);
      if (!model.exact) bench_fail($sformatf("random: exact comparison lost in round %0d (%s)", round, model.exact_lost));
    end
    write_config(0, 32'hF);
    write_config(1, 32'd1);
    write_config(2, 32'd4);
    write_config(3, 32'd4);
    settle();

    // loosely checked phase: every port at random, one reset in mid-traffic
    model.release_exact();
    l2_latency_max = 240;
    random_reset_at = edge_index + 800 + below(800);
    random_reset_length = 1 + below(6);
    random_on = 1;
    end_edge = edge_index + 2600;
    wait_edge(end_edge);
    random_on = 0;
    fetch_queue.delete();
    event_queue.delete();
    ready_mode = READY_HIGH;
    wait_idle(40, 4000);
    $display("random: %0d requests, %0d blocks accepted", requests.size(), accepted_blocks);
  endtask

  // MAIN

  // Bench settings that a test may change, restored before the next test of the same run.
  task automatic bench_defaults();
    ready_mode = READY_HIGH;
    ready_percent = 100;
    ready_once = 0;
    l2_mode = L2_FIXED;
    l2_latency = 12;
    l2_latency_min = 1;
    l2_latency_max = 200;
    held_lines.delete();
    workload_on = 0;
    random_on = 0;
    exact_random_on = 0;
    model.release_exact();
  endtask

  function automatic longint edge_budget(string name);
    case (name)
      "events": return 14000;
      "training": return 20000;
      "records": return 16000;
      default: return 12000;
    endcase
  endfunction

  task automatic run_test(string name);
    bench_defaults();
    case (name)
      "workload": test_workload();
      "hit_latency": test_hit_latency();
      "reset": test_reset();
      "training": test_training();
      "priority": test_priority();
      "refill": test_refill();
      "bank_loop": test_bank_loop();
      "events": test_events();
      "records": test_records();
      "tags": test_tags();
      "config": test_config();
      "filter": test_filter();
      "line_top": test_line_top();
      "random": test_random();
      default: bench_fail($sformatf("unknown test '%s'", name));
    endcase
  endtask

  // +test=NAME, or several names with commas between them, run in order
  initial begin
    string names [$];
    int first;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("reset_sync_late=%d", release_delay));
    verbose = $test$plusargs("verbose");
    rng = rng ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    void'(random64());
    fresh_cursor = {13'h0, 29'(random64())};
    random_cursor = fresh_line();
    model = new(FILTER_ENTRIES);
    model.trace = $test$plusargs("trace");
    model.release_delay = release_delay;
    for (int t = 0; t < TAGS; t++) freed_edge[t] = -1000;
    first = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        names.push_back(test_name.substr(first, i - 1));
        first = i + 1;
      end
    end
    max_edges = 0;
    foreach (names[i]) max_edges += edge_budget(names[i]);
    foreach (names[i]) run_test(names[i]);
    tick(4);
    finish_run();
  end

endmodule
