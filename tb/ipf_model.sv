class ipf_model;

  // TYPES

  typedef bit [41:0] line_t;

  typedef struct packed {
    bit [18:0] tag;
    line_t target;
    bit [1:0] conf;
    bit useful;
  } entry_t;

  typedef struct packed {
    line_t line;
    bit from_table;
    bit [3:0] distance;
    bit [1:0] bank;
    bit [7:0] row;
    bit [1:0] way;
    bit useful;
    bit useful_known;
  } cand_t;

  typedef struct {
    longint edge_index;
    bit rst_n;
    bit [1:0] fb_valid;
    line_t fb_line0;
    line_t fb_line1;
    bit fb_ready;
    bit [1:0] ic_valid;
    bit [1:0] ic_kind;
    line_t ic_line0;
    line_t ic_line1;
    bit req_valid;
    bit req_ready;
    line_t req_line;
    bit [4:0] req_tag;
    bit rsp_valid;
    bit [63:0] rsp_data;
  } sample_t;

  typedef struct {
    line_t s;
    line_t t;
    longint at;
  } step_t;

  typedef struct {
    longint at;
    line_t line0;
    line_t line1;
    bit seq_on;
    bit table_on;
    int threshold_min;
  } group_t;

  typedef struct {
    int count;
    longint reached1;
    longint reached2;
    longint reached3;
  } possible_t;

  typedef struct {
    bit valid;
    line_t line;
    bit source_known;
    bit from_table;
    bit [1:0] bank;
    bit [7:0] row;
    bit [1:0] way;
    bit useful;
    bit location_known;
    longint written;
  } record_t;

  typedef struct {
    bit kind;
    line_t line;
    longint at;
  } event_t;

  typedef struct {
    longint at;
    int register_index;
    bit [31:0] value;
  } config_write_t;

  // LIMITS

  localparam int QUEUE_ENTRIES = 32;
  localparam int TAGS = 32;
  localparam int STEPS = 16;
  localparam int EPOCH_EVENTS = 1024;
  localparam int CLEAR_CYCLES = 256;
  localparam int ORDER_SLACK = 24;       // acceptance-to-allocation spread that the order check tolerates
  localparam int TRAIN_BOUND = 12;
  localparam int CONFIG_LAG = 12;
  localparam int ADMIT_EDGES = 4;        // block accepted at a is admitted at a+4
  localparam int LOAD_DELAY = 2;         // admitted at e, written at e+1, loadable at e+2
  localparam int REQUEST_EDGES = 7;      // a table hit is first sampled at a+7

  // STATE

  int filter_entries;
  string fails[$];
  string notes[$];

  bit exact;
  bit exact_wanted;
  longint exact_edges;
  bit trace;
  string exact_lost;

  longint now;
  longint reset_a;
  longint first_reset_a;                // nothing is judged before the first reset has acted
  longint reset_r;
  bit rst_prev;
  int release_delay;                    // 1 when the synchronizer releases one edge late

  bit [3:0] enable;
  bit [1:0] threshold;
  bit [5:0] seq_limit;
  int depth;
  bit depth_known;
  config_write_t config_pending[$];
  longint config_changed;
  longint depth_changed;
  bit [1:0] threshold_before;
  bit [3:0] enable_before;

  entry_t table_mem [4][256][4];
  entry_t row_old [4][256][4];
  longint row_pending_until [4][256];
  bit row_uncertain [4][256];
  longint row_last_train [4][256];
  longint row_last_useful [4][256];
  int row_requests [4][256];
  longint train_completion[$];
  longint train_last;
  bit useful_unknown;

  step_t steps[$];
  bit have_predecessor;
  line_t predecessor;

  bit seq_valid;
  line_t seq_start;
  line_t seq_frontier;
  bit seq_known;

  cand_t flight [16][$];
  line_t flight_dropped [16][$];        // sequential lines that found no candidate slot
  bit refusal_valid;
  line_t refusal_line;                  // lowest sequential line refused at this edge's admission
  bit seq_new_run;
  cand_t queue[$];
  longint queue_at[$];
  cand_t output_buffer[$];              // two-entry L2 output buffer, oldest entry presented
  line_t filter[$];
  bit pred_valid;
  line_t pred_line;
  bit pred_made;
  longint last_acceptance;

  bit [31:0] outstanding;
  bit [31:0] free_next;

  line_t issued_lines[$];
  group_t groups[$];
  longint high_water;
  possible_t possible [bit [70:0]];
  bit prev_presented;
  cand_t cur_cand;
  bit cur_source_known;

  record_t records [512];
  record_t records_prior [512];         // each record as it was before its latest handshake
  event_t event_queue [4][$];
  int epoch_count;
  int epoch_useful;
  int epoch_late;
  int useful_lo;
  int useful_hi;
  int late_lo;
  int late_hi;
  int count_fuzz;
  int recent_useful [$];
  int recent_late [$];
  int epochs_done;
  int last_epoch_result;
  longint table_requests;

  // CONSTRUCTION

  function new(int entries);
    filter_entries = entries;
    exact = 0;
    exact_wanted = 0;
    exact_lost = "";
    exact_edges = 0;
    trace = 0;
    now = 0;
    reset_a = -1;
    first_reset_a = -1;
    reset_r = -1;
    rst_prev = 1;
    release_delay = 0;
    epochs_done = 0;
    last_epoch_result = 0;
    table_requests = 0;
    reset_state();
  endfunction

  function void fail(string text);
    fails.push_back(text);
  endfunction

  function void lose_exact(string why);
    if (exact) begin
      exact = 0;
      exact_lost = $sformatf("edge %0d: %s", now, why);
      notes.push_back($sformatf("exact comparison paused at edge %0d: %s", now, why));
    end
  endfunction

  // RESET

  function void reset_state();
    enable = 4'hF;
    threshold = 2'd1;
    seq_limit = 6'd4;
    depth = 4;
    depth_known = 1;
    config_pending.delete();
    config_changed = -1000;
    depth_changed = -1000;
    threshold_before = 2'd1;
    enable_before = 4'hF;
    for (int b = 0; b < 4; b++) begin
      for (int r = 0; r < 256; r++) begin
        for (int w = 0; w < 4; w++) begin
          table_mem[b][r][w] = '0;
          row_old[b][r][w] = '0;
        end
        row_pending_until[b][r] = -1;
        row_uncertain[b][r] = 0;
        row_last_train[b][r] = -1000;
        row_last_useful[b][r] = -1000;
        row_requests[b][r] = 0;
      end
    end
    train_completion.delete();
    train_last = -1000;
    useful_unknown = 0;
    steps.delete();
    have_predecessor = 0;
    predecessor = '0;
    seq_valid = 0;
    seq_start = '0;
    seq_frontier = '0;
    seq_known = 1;
    for (int i = 0; i < 16; i++) begin
      flight[i].delete();
      flight_dropped[i].delete();
    end
    refusal_valid = 0;
    refusal_line = '0;
    seq_new_run = 0;
    queue.delete();
    queue_at.delete();
    output_buffer.delete();
    filter.delete();
    pred_valid = 0;
    pred_line = '0;
    pred_made = 0;
    last_acceptance = -1000;
    outstanding = '0;
    free_next = '0;
    issued_lines.delete();
    groups.delete();
    high_water = -1000;
    possible.delete();
    prev_presented = 0;
    cur_cand = '0;
    cur_source_known = 0;
    for (int i = 0; i < 512; i++) begin
      records[i] = '{default: 0};
      records_prior[i] = '{default: 0};
    end
    for (int m = 0; m < 4; m++) event_queue[m].delete();
    epoch_count = 0;
    epoch_useful = 0;
    epoch_late = 0;
    useful_lo = 0;
    useful_hi = 0;
    late_lo = 0;
    late_hi = 0;
    count_fuzz = 0;
    recent_useful.delete();
    recent_late.delete();
  endfunction

  // last edge of the internal reset, X
  function longint reset_x();
    return reset_r + 1 + release_delay;
  endfunction

  function bit regs_in_reset(longint e);
    if (reset_a < 0) return 0;
    if (reset_r < reset_a) return e >= reset_a + 2;
    return e >= reset_a + 2 && e <= reset_x();
  endfunction

  function bit ports_ignored(longint e);
    if (reset_a < 0) return 0;
    if (reset_r < reset_a) return e >= reset_a + 1;
    return e >= reset_a + 1 && e <= reset_x();
  endfunction

  function bit clear_running(longint e);
    if (reset_r < 0 || reset_r < reset_a) return reset_a >= 0;
    return e >= reset_x() + 1 && e <= reset_x() + CLEAR_CYCLES;
  endfunction

  function longint clear_end();
    if (reset_r < 0 || reset_r < reset_a) return 64'h7fff_ffff_ffff;
    return reset_x() + CLEAR_CYCLES;
  endfunction

  function bit load_allowed(longint e);
    return !regs_in_reset(e) && e >= clear_end() + 1;
  endfunction

  // CONFIGURATION

  function int seq_limit_effective();
    return (seq_limit > 32) ? 32 : int'(seq_limit);
  endfunction

  // Work that is past the stage reading a register may still use its old value, so blocks accepted
  // shortly before or after a write are checked against both values.
  function void apply_config(int register_index, bit [31:0] value);
    config_changed = now;
    case (register_index)
      0: begin
        enable_before = enable;
        enable = value[3:0];
      end
      1: begin
        threshold_before = threshold;
        threshold = value[1:0];
      end
      2: seq_limit = value[5:0];
      3: begin
        depth = (value[3:0] == 0) ? 1 : ((value[3:0] > 8) ? 8 : int'(value[3:0]));
        depth_changed = now;
        depth_known = (count_fuzz == 0 || !enable[3]);
      end
      default: ;
    endcase
    for (int i = groups.size() - 1; i >= 0 && groups[i].at >= now - CONFIG_LAG; i--) begin
      groups[i].seq_on |= enable[1];
      groups[i].table_on |= enable[0];
      if (threshold_floor() < groups[i].threshold_min) groups[i].threshold_min = threshold_floor();
    end
  endfunction

  function int threshold_floor();
    int low;
    low = int'(threshold);
    if (now < config_changed + CONFIG_LAG && int'(threshold_before) < low) low = int'(threshold_before);
    return (low < 1) ? 1 : low;
  endfunction

  function bit [3:0] enable_any();
    if (now < config_changed + CONFIG_LAG) return enable | enable_before;
    return enable;
  endfunction

  // TABLE

  function bit lookup_row(entry_t row [4], line_t line, output cand_t hit);
    hit = '0;
    for (int w = 0; w < 4; w++) begin
      if (row[w].tag == line[28:10] && row[w].conf != 0 && row[w].conf >= threshold) begin
        hit.line = row[w].target;
        hit.from_table = 1;
        hit.bank = line[1:0];
        hit.row = line[9:2];
        hit.way = w[1:0];
        hit.useful = row[w].useful;
        hit.useful_known = 1;
        return 1;
      end
    end
    return 0;
  endfunction

  function bit lookup(line_t line, output cand_t hit, output bit ambiguous);
    entry_t current [4];
    entry_t older [4];
    cand_t old_hit;
    bit found;
    bit old_found;
    for (int w = 0; w < 4; w++) begin
      current[w] = table_mem[line[1:0]][line[9:2]][w];
      older[w] = row_old[line[1:0]][line[9:2]][w];
    end
    found = lookup_row(current, line, hit);
    ambiguous = row_uncertain[line[1:0]][line[9:2]];
    if (row_pending_until[line[1:0]][line[9:2]] > now) begin
      if (row_requests[line[1:0]][line[9:2]] > 1) ambiguous = 1;
      old_found = lookup_row(older, line, old_hit);
      if (old_found != found || (found && old_hit.line != hit.line)) ambiguous = 1;
      if (found && old_found && old_hit.useful != hit.useful) hit.useful_known = 0;
    end
    return found;
  endfunction

  function void note_row_request(bit [1:0] bank, bit [7:0] row, longint visible_by);
    if (row_pending_until[bank][row] <= now) begin
      for (int w = 0; w < 4; w++) row_old[bank][row][w] = table_mem[bank][row][w];
      row_requests[bank][row] = 0;
    end
    row_requests[bank][row]++;
    if (visible_by > row_pending_until[bank][row]) row_pending_until[bank][row] = visible_by;
  endfunction

  // Worst-case completion of a training-unit request, one request worked at a time. A request
  // that arrives with four or more ahead of it may have been dropped.
  function longint training_slot(longint start, output bit may_drop);
    longint done;
    while (train_completion.size() > 0 && train_completion[0] <= now) void'(train_completion.pop_front());
    may_drop = (train_completion.size() >= 4);
    done = start + TRAIN_BOUND;
    if (train_last + TRAIN_BOUND > done) done = train_last + TRAIN_BOUND;
    train_completion.push_back(done);
    train_last = done;
    return done;
  endfunction

  function void train(line_t source, line_t target, bit certain);
    bit [1:0] bank;
    bit [7:0] row;
    bit may_drop;
    longint start;
    int hit_way;
    int match_way;
    int fill_way;
    bank = source[1:0];
    row = source[9:2];
    start = (now > clear_end()) ? now : clear_end() + 1;
    if (row_last_useful[bank][row] > now - 20) row_uncertain[bank][row] = 1;
    row_last_train[bank][row] = now;
    note_row_request(bank, row, training_slot(start, may_drop));
    if (may_drop || !certain) row_uncertain[bank][row] = 1;
    note_possible(source, target);
    hit_way = -1;
    match_way = -1;
    for (int w = 0; w < 4; w++) begin
      if (table_mem[bank][row][w].conf != 0 && table_mem[bank][row][w].tag == source[28:10]) begin
        if (match_way < 0) match_way = w;
        if (hit_way < 0 && table_mem[bank][row][w].target == target) hit_way = w;
      end
    end
    if (hit_way >= 0) begin
      if (table_mem[bank][row][hit_way].conf != 3) table_mem[bank][row][hit_way].conf++;
    end else if (match_way >= 0) begin
      if (table_mem[bank][row][match_way].conf >= 2) table_mem[bank][row][match_way].conf--;
      else table_mem[bank][row][match_way] = '{tag: source[28:10], target: target, conf: 2'd1, useful: 1'b0};
    end else begin
      fill_way = -1;
      for (int w = 0; w < 4; w++) if (fill_way < 0 && table_mem[bank][row][w].conf == 0) fill_way = w;
      for (int w = 0; w < 4; w++) if (fill_way < 0 && !table_mem[bank][row][w].useful) fill_way = w;
      if (useful_unknown && table_mem[bank][row][0].conf != 0 && table_mem[bank][row][1].conf != 0 &&
          table_mem[bank][row][2].conf != 0 && table_mem[bank][row][3].conf != 0)
        row_uncertain[bank][row] = 1;
      if (fill_way >= 0) table_mem[bank][row][fill_way] = '{tag: source[28:10], target: target, conf: 2'd1, useful: 1'b0};
      else for (int w = 0; w < 4; w++) table_mem[bank][row][w].useful = 0;
    end
  endfunction

  function void set_useful(bit [1:0] bank, bit [7:0] row, bit [1:0] way, line_t target, bit certain);
    bit may_drop;
    if (row_last_train[bank][row] > now - 20) row_uncertain[bank][row] = 1;
    row_last_useful[bank][row] = now;
    note_row_request(bank, row, training_slot(now, may_drop));
    if (may_drop || !certain) row_uncertain[bank][row] = 1;
    if (table_mem[bank][row][way].conf != 0 && table_mem[bank][row][way].target == target)
      table_mem[bank][row][way].useful = 1;
  endfunction

  // Possible targets only grow between resets, so table checks in loose mode never reject a hit
  // that some ordering of training writes and drops could have produced.
  function void note_possible(line_t source, line_t target);
    bit [70:0] key;
    possible_t entry;
    key = {source[28:0], target};
    if (possible.exists(key)) entry = possible[key];
    else entry = '{count: 0, reached1: 0, reached2: 0, reached3: 0};
    entry.count++;
    if (entry.count == 1) entry.reached1 = now;
    if (entry.count == 2) entry.reached2 = now;
    if (entry.count == 3) entry.reached3 = now;
    possible[key] = entry;
  endfunction

  function bit target_possible(line_t source, line_t target, longint at, int floor);
    bit [70:0] key;
    possible_t entry;
    key = {source[28:0], target};
    if (!possible.exists(key)) return 0;
    entry = possible[key];
    if (floor <= 1) return entry.count >= 1 && entry.reached1 <= at + ORDER_SLACK;
    if (floor == 2) return entry.count >= 2 && entry.reached2 <= at + ORDER_SLACK;
    return entry.count >= 3 && entry.reached3 <= at + ORDER_SLACK;
  endfunction

  // DISCONTINUITY BUFFER

  function void add_block_step(line_t line, longint at);
    if (have_predecessor && line != predecessor && line != predecessor + 1) begin
      step_t entry;
      entry.s = predecessor;
      entry.t = line;
      entry.at = at;
      steps.push_back(entry);
      while (steps.size() > STEPS + 4) void'(steps.pop_front());
    end
    have_predecessor = 1;
    predecessor = line;
  endfunction

  // newest step with target t among the 16 newest steps accepted at or before edge limit
  function bit find_step(line_t target, longint limit, output line_t source);
    int seen;
    seen = 0;
    source = '0;
    for (int i = steps.size() - 1; i >= 0; i--) begin
      if (steps[i].at <= limit) begin
        if (seen >= STEPS) return 0;
        seen++;
        if (steps[i].t == target) begin
          source = steps[i].s;
          return 1;
        end
      end
    end
    return 0;
  endfunction

  function void demand_miss(line_t target, bit enabled);
    line_t sure_source;
    line_t mid_source;
    line_t late_source;
    bit sure;
    bit mid;
    bit late;
    sure = find_step(target, now - 2, sure_source);
    mid = find_step(target, now - 1, mid_source);
    late = find_step(target, now, late_source);
    if (sure == mid && sure == late && sure_source == mid_source && sure_source == late_source) begin
      if (sure) train(sure_source, target, enabled);
      return;
    end
    if (sure) train(sure_source, target, 0);
    if (mid && (!sure || mid_source != sure_source)) begin
      note_possible(mid_source, target);
      row_uncertain[mid_source[1:0]][mid_source[9:2]] = 1;
    end
    if (late && (!sure || late_source != sure_source) && (!mid || late_source != mid_source)) begin
      note_possible(late_source, target);
      row_uncertain[late_source[1:0]][late_source[9:2]] = 1;
    end
  endfunction

  // SEQUENTIAL UNIT

  function void sequential(line_t lines [$], ref cand_t proposals [$]);
    line_t last;
    longint unsigned span;
    longint unsigned reach;
    longint unsigned count;
    proposals.delete();
    foreach (lines[i]) begin
      if (seq_valid && lines[i] >= seq_start && lines[i] <= seq_frontier + 1) begin
        if (lines[i] > seq_frontier) seq_frontier = lines[i];
      end else begin
        seq_valid = 1;
        seq_start = lines[i];
        seq_frontier = lines[i];
        seq_new_run = 1;
      end
      last = lines[i];
    end
    if (lines.size() == 0) return;
    span = longint'(seq_frontier - last);
    if (span >= longint'(depth)) return;
    reach = longint'(depth) - span;
    count = (reach < 4) ? reach : 4;
    for (int i = 1; i <= int'(count); i++) begin
      cand_t proposal;
      proposal = '0;
      proposal.line = seq_frontier + line_t'(i);
      proposal.distance = 4'(span + longint'(i) - 1);
      proposals.push_back(proposal);
    end
    seq_frontier = seq_frontier + line_t'(count);
  endfunction

  // FETCH ACCEPTANCE

  function void accept_blocks(bit [1:0] lanes, line_t line0, line_t line1);
    line_t lookups [$];
    cand_t hits [$];
    cand_t proposals [$];
    cand_t slots [$];
    group_t group;
    bit ambiguous;
    if (lanes == 0) return;
    last_acceptance = now;
    if (lanes[0]) add_block_step(line0, now);
    if (lanes[1]) add_block_step(line1, now);
    if (lanes == 2'b11 && line0 == line1) lookups.push_back(line0);
    else begin
      if (lanes[0]) lookups.push_back(line0);
      if (lanes[1]) lookups.push_back(line1);
    end

    // witness record for the explanation check
    group.at = now;
    group.line0 = lookups[0];
    group.line1 = (lookups.size() > 1) ? lookups[1] : lookups[0];
    group.seq_on = enable_any()[1];
    group.table_on = enable_any()[0];
    group.threshold_min = threshold_floor();
    groups.push_back(group);

    // exactness of this acceptance
    if (lookups.size() == 2 && lookups[0][1:0] == lookups[1][1:0])
      lose_exact("two lookups in one bank");
    if (now < config_changed + CONFIG_LAG) lose_exact("block accepted while a configuration write settles");
    if (now < depth_changed + CONFIG_LAG) lose_exact("block accepted while the depth settles");
    if (!depth_known && enable[1]) lose_exact("sequential depth not known");
    if (!seq_known) check_run_known(lookups);
    if (!depth_known || (lookups.size() == 2 && lookups[0][1:0] == lookups[1][1:0])) seq_known = 0;

    // Without an exact queue the refusals that move the frontier back are not known.
    if (!exact) seq_known = 0;

    // table results
    foreach (lookups[i]) begin
      cand_t hit;
      if (lookup(lookups[i], hit, ambiguous)) begin
        if (enable[0] && !clear_running(now + 1)) hits.push_back(hit);
        if (ambiguous) lose_exact($sformatf("lookup of line %h during a pending table write", lookups[i]));
      end else if (ambiguous) begin
        lose_exact($sformatf("lookup of line %h during a pending table write", lookups[i]));
      end
    end
    if (hits.size() == 2 && hits[1].bank < hits[0].bank) begin
      cand_t first;
      first = hits[1];
      hits[1] = hits[0];
      hits[0] = first;
    end

    // sequential proposals
    sequential(lookups, proposals);
    foreach (hits[i]) slots.push_back(hits[i]);
    if (enable[1]) begin
      foreach (proposals[i]) begin
        if (slots.size() < 4) slots.push_back(proposals[i]);
        else flight_dropped[(now + ADMIT_EDGES) % 16].push_back(proposals[i].line);
      end
    end
    foreach (slots[i]) flight[(now + ADMIT_EDGES) % 16].push_back(slots[i]);
    if (trace) begin
      string text;
      text = "";
      foreach (slots[i]) text = {text, $sformatf(" %s%h", slots[i].from_table ? "T:" : "", slots[i].line)};
      $display("trace %0d: lookups %h%s, run %h..%h, depth %0d, slots%s", now, lookups[0],
               (lookups.size() > 1) ? $sformatf(" %h", lookups[1]) : "", seq_start, seq_frontier, depth, text);
    end
  endfunction

  function void check_run_known(line_t lookups [$]);
    bit close;
    close = 0;
    foreach (lookups[i]) begin
      foreach (groups[j]) begin
        if (groups[j].at < now && groups[j].at > now - 400) begin
          if ((lookups[i] - groups[j].line0) + 64 < 128 || (lookups[i] - groups[j].line1) + 64 < 128) close = 1;
        end
      end
    end
    if (close) lose_exact("sequential run state not known");
    else seq_known = 1;
  endfunction

  // FILTER, QUEUE AND ISSUE

  function void allocate();
    cand_t slots [$];
    line_t refused [$];
    int waiting;
    int admitted;
    int highest;
    slots = flight[now % 16];
    refused = flight_dropped[now % 16];
    flight[now % 16].delete();
    flight_dropped[now % 16].delete();
    waiting = queue.size();
    admitted = 0;
    highest = -1;
    // every slot is checked against the filter as it stood at the start of the cycle
    foreach (slots[i]) begin
      bit drop;
      drop = 0;
      foreach (filter[j]) if (filter[j] == slots[i].line) drop = 1;
      for (int j = 0; j < i; j++) if (slots[j].line == slots[i].line) drop = 1;
      if (drop) continue;
      if (waiting + admitted >= QUEUE_ENTRIES) continue;
      if (!slots[i].from_table && waiting + admitted >= seq_limit_effective()) continue;
      queue.push_back(slots[i]);
      queue_at.push_back(now);
      if (trace) $display("trace %0d: allocate %h (waiting %0d, admitted %0d)", now, slots[i].line, waiting, admitted);
      admitted++;
      highest = i;
    end
    for (int i = queue.size() - admitted; i < queue.size(); i++) filter.push_back(queue[i].line);
    while (filter.size() > filter_entries) void'(filter.pop_front());

    // Sequential lines above the highest allocated slot are refused when room or SEQ_LIMIT ran
    // out, whether or not the filter dropped them, and so are those that found no slot.
    if (waiting + admitted >= QUEUE_ENTRIES || waiting + admitted >= seq_limit_effective())
      for (int i = highest + 1; i < slots.size(); i++) if (!slots[i].from_table) refused.push_back(slots[i].line);
    refusal_valid = refused.size() > 0;
    if (refusal_valid) begin
      refusal_line = refused[0];
      foreach (refused[i]) if (refused[i] < refusal_line) refusal_line = refused[i];
      if (trace) $display("trace %0d: refused from %h", now, refusal_line);
    end
  endfunction

  // The lowest refused line moves the frontier back after this edge's lookups, if the run
  // that held it before them is still going.
  function void take_refusal(bit run_valid, line_t run_start, line_t run_frontier);
    if (!refusal_valid) return;
    refusal_valid = 0;
    if (run_valid && !seq_new_run && run_start <= refusal_line && refusal_line <= run_frontier) begin
      seq_frontier = refusal_line - 1;
      if (trace) $display("trace %0d: frontier back to %h", now, seq_frontier);
    end
  endfunction

  // Loads depend only on registered state: the buffer count and the tags held before this edge.
  function void issue(bit handshake, int waiting);
    int held;
    bit can_load;
    held = output_buffer.size();
    can_load = held < 2 && waiting > 0 && queue_at[0] <= now - LOAD_DELAY &&
               $countones(outstanding) + held < TAGS && load_allowed(now);
    if (handshake) void'(output_buffer.pop_front());
    if (can_load) begin
      output_buffer.push_back(queue.pop_front());
      void'(queue_at.pop_front());
      if (trace) $display("trace %0d: load %h, %0d left", now, output_buffer[output_buffer.size() - 1].line, queue.size());
    end
  endfunction

  // EXPLANATION OF A PRESENTED REQUEST

  function void explain(line_t line, longint first_edge);
    int best;
    bit best_table;
    bit any_table;
    bit any_seq;
    best = -1;
    best_table = 0;
    any_table = 0;
    any_seq = 0;
    while (groups.size() > 0 && groups[0].at < high_water - ORDER_SLACK) void'(groups.pop_front());
    foreach (groups[i]) begin
      bit by_table;
      bit by_seq;
      if (groups[i].at > first_edge - REQUEST_EDGES) break;
      by_seq = 0;
      by_table = 0;
      if (groups[i].seq_on) begin
        if (line - groups[i].line0 >= 1 && line - groups[i].line0 <= 8) by_seq = 1;
        if (line - groups[i].line1 >= 1 && line - groups[i].line1 <= 8) by_seq = 1;
      end
      if (groups[i].table_on && groups[i].at + 1 > clear_end() - 8) begin
        if (target_possible(groups[i].line0, line, groups[i].at, groups[i].threshold_min)) by_table = 1;
        if (target_possible(groups[i].line1, line, groups[i].at, groups[i].threshold_min)) by_table = 1;
      end
      if ((by_seq || by_table) && best < 0) begin
        best = i;
        best_table = by_table && !by_seq;
      end
      any_table |= by_table;
      any_seq |= by_seq;
    end
    if (best < 0) begin
      fail($sformatf("request for line %h first presented at edge %0d: expected a table target or a sequential line L+1..L+8 of a block accepted at or before edge %0d and not older than the allocation order allows, seen none", line, first_edge, first_edge - REQUEST_EDGES));
      cur_source_known = 0;
      cur_cand = '0;
      cur_cand.line = line;
      return;
    end
    if (groups[best].at > high_water) high_water = groups[best].at;
    if (any_table) table_requests++;
    cur_cand = '0;
    cur_cand.line = line;
    cur_cand.from_table = best_table;
    cur_source_known = !(any_table && any_seq);
  endfunction

  // USEFULNESS TRACKER

  function void write_record(cand_t c, bit source_known, bit location_known);
    int index;
    index = int'(c.line[8:0]);
    records_prior[index] = records[index];
    records[index].valid = 1;
    records[index].line = c.line;
    records[index].source_known = source_known;
    records[index].from_table = c.from_table;
    records[index].bank = c.bank;
    records[index].row = c.row;
    records[index].way = c.way;
    records[index].useful = c.useful;
    records[index].location_known = location_known && c.useful_known;
    records[index].written = now;
  endfunction

  // an event read against one record
  function void use_record(ref record_t record, input event_t ev, ref int useful_count, ref int late_count,
                           ref int fuzzy);
    if (!record.valid || record.line != ev.line) return;
    record.valid = 0;
    if (trace) $display("trace %0d: record of %h used (table %b, source known %b)", now, ev.line, record.from_table, record.source_known);
    if (!record.source_known) begin
      fuzzy++;
      if (ev.kind) useful_unknown = 1;
      return;
    end
    if (!record.from_table) begin
      if (ev.kind) useful_count++;
      else late_count++;
    end else if (ev.kind && enable_any()[2]) begin
      if (!record.location_known) begin
        useful_unknown = 1;
      end else if (!record.useful) begin
        set_useful(record.bank, record.row, record.way, ev.line, enable[2] == enable_any()[2]);
      end
    end
  endfunction

  function void tracker_read(int macro, ref int useful_count, ref int late_count, ref int fuzzy);
    event_t ev;
    int index;
    longint read_edge;
    if (event_queue[macro].size() == 0) return;
    ev = event_queue[macro].pop_front();
    index = int'(ev.line[8:0]);
    read_edge = now + 1;
    if (trace) $display("trace %0d: event on %h read at edge %0d, record %h (valid %b, written at %0d), older %h (valid %b, written at %0d)",
                        now, ev.line, read_edge, records[index].line, records[index].valid, records[index].written + 3,
                        records_prior[index].line, records_prior[index].valid, records_prior[index].written + 3);

    // The model pops an event one edge before its read, and a record lands three edges after
    // its handshake. A write that lands at the read edge leaves nothing to find. A write still
    // to come leaves the older record to the read, and the newer one keeps its valid bit.
    if (records[index].written != 0 && records[index].written + 3 == read_edge) return;
    if (records[index].written != 0 && records[index].written + 3 > read_edge) begin
      if (records_prior[index].written != 0 && records_prior[index].written + 3 == read_edge) return;
      use_record(records_prior[index], ev, useful_count, late_count, fuzzy);
      return;
    end
    use_record(records[index], ev, useful_count, late_count, fuzzy);
  endfunction

  function int epoch_rule(int useful_count, int late_count);
    if (late_count >= 32) return 1;
    if (useful_count + late_count < 16) return -1;
    return 0;
  endfunction

  function void end_epoch();
    int pending_useful;
    int pending_late;
    int low_useful;
    int low_late;
    int outcome [4];
    bit agree;
    pending_useful = 0;
    pending_late = 0;
    for (int m = 0; m < 4; m++) begin
      for (int i = 0; i < event_queue[m].size(); i++) begin
        event_t ev;
        int index;
        ev = event_queue[m][i];
        index = int'(ev.line[8:0]);
        if (records[index].valid && records[index].line == ev.line &&
            (!records[index].source_known || !records[index].from_table)) begin
          if (ev.kind) pending_useful++;
          else pending_late++;
        end
      end
    end
    low_useful = epoch_useful - useful_lo;
    low_late = epoch_late - late_lo;
    foreach (recent_useful[i]) low_useful -= recent_useful[i];
    foreach (recent_late[i]) low_late -= recent_late[i];
    outcome[0] = epoch_rule(low_useful, low_late);
    outcome[1] = epoch_rule(epoch_useful + useful_hi + pending_useful, epoch_late + late_hi + pending_late);
    outcome[2] = epoch_rule(low_useful, epoch_late + late_hi + pending_late);
    outcome[3] = epoch_rule(epoch_useful + useful_hi + pending_useful, low_late);
    agree = (outcome[0] == outcome[1]) && (outcome[0] == outcome[2]) && (outcome[0] == outcome[3]);
    epochs_done++;
    last_epoch_result = epoch_rule(epoch_useful, epoch_late);
    if (trace) $display("trace %0d: epoch %0d ends with %0d useful and %0d late, depth %0d", now, epochs_done, epoch_useful, epoch_late, depth);
    if (enable[3]) begin
      if (!agree || count_fuzz != 0) depth_known = 0;
      if (last_epoch_result > 0 && depth < 8) depth++;
      if (last_epoch_result < 0 && depth > 1) depth--;
      depth_changed = now;
    end
    epoch_count = 0;
    epoch_useful = 0;
    epoch_late = 0;
    useful_lo = pending_useful;
    late_lo = pending_late;
    useful_hi = 0;
    late_hi = 0;
    foreach (recent_useful[i]) useful_hi += recent_useful[i];
    foreach (recent_late[i]) late_hi += recent_late[i];
  endfunction

  function void tracker_cycle(sample_t s, bit active);
    int useful_count;
    int late_count;
    int fuzzy;
    int occupancy [4];
    useful_count = 0;
    late_count = 0;
    fuzzy = 0;
    if (active) for (int m = 0; m < 4; m++) tracker_read(m, useful_count, late_count, fuzzy);
    epoch_useful += useful_count;
    epoch_late += late_count;
    useful_hi += fuzzy;
    late_hi += fuzzy;
    recent_useful.push_back(useful_count);
    recent_late.push_back(late_count);
    while (recent_useful.size() > 2) void'(recent_useful.pop_front());
    while (recent_late.size() > 2) void'(recent_late.pop_front());
    if (!active) return;
    for (int m = 0; m < 4; m++) occupancy[m] = event_queue[m].size();
    for (int lane = 0; lane < 2; lane++) begin
      if (s.ic_valid[lane]) begin
        event_t ev;
        int macro;
        ev.kind = s.ic_kind[lane];
        ev.line = lane ? s.ic_line1 : s.ic_line0;
        ev.at = now;
        macro = int'(ev.line[1:0]);
        if (occupancy[macro] < 2) begin
          event_queue[macro].push_back(ev);
          occupancy[macro]++;
        end
        epoch_count++;
        if (epoch_count == EPOCH_EVENTS) end_epoch();
      end
    end
  endfunction

  // RESYNCHRONISATION AT A QUIET POINT

  function void resync();
    queue.delete();
    queue_at.delete();
    output_buffer.delete();
    for (int i = 0; i < 16; i++) begin
      flight[i].delete();
      flight_dropped[i].delete();
    end
    refusal_valid = 0;
    filter.delete();
    foreach (issued_lines[i]) filter.push_back(issued_lines[i]);
    if (trace) begin
      string text;
      text = "";
      foreach (filter[i]) text = {text, $sformatf(" %h", filter[i])};
      $display("trace %0d: resync with filter%s", now, text);
    end
    pred_valid = 0;
    pred_made = 1;
    exact_wanted = 1;
    exact = 1;
    exact_lost = "";
  endfunction

  function void release_exact();
    exact_wanted = 0;
    exact = 0;
  endfunction

  // ONE EDGE

  function void step(sample_t s);
    bit handshake;
    bit [4:0] completion_tag;
    bit completion;
    int waiting;
    bit run_valid;
    line_t run_start;
    line_t run_frontier;
    now = s.edge_index;

    // reset edges
    if (!s.rst_n && rst_prev) reset_a = now;
    if (s.rst_n && !rst_prev && reset_a >= 0) reset_r = now;
    rst_prev = s.rst_n;
    if (reset_a < 0 && !s.rst_n) reset_a = now;
    if (first_reset_a < 0 && reset_a >= 0) first_reset_a = reset_a;

    // The registers hold whatever power-up gave them until the first reset reaches them.
    if (first_reset_a < 0 || now < first_reset_a + 2) begin
      pred_made = 0;
      return;
    end

    // exact comparison of the presented request
    if (exact && pred_made && !regs_in_reset(now)) begin
      exact_edges++;
      if (s.req_valid != pred_valid || (pred_valid && s.req_line != pred_line)) begin
        fail($sformatf("presented request: expected %s, seen %s",
             pred_valid ? $sformatf("line %h", pred_line) : "none",
             s.req_valid ? $sformatf("line %h", s.req_line) : "none"));
        lose_exact("mismatch");
      end
      if (!s.fb_ready && now >= reset_x() + 1 && reset_r > reset_a)
        fail("fb_ready low with no lookup contention: expected high");
    end

    if (regs_in_reset(now)) begin
      reset_state();
      exact = exact_wanted;
      pred_made = 1;
      return;
    end

    // configuration writes taking effect at this edge
    while (config_pending.size() > 0 && config_pending[0].at <= now) begin
      config_write_t w;
      w = config_pending.pop_front();
      apply_config(w.register_index, w.value);
    end

    // tracker reads and this edge's events
    tracker_cycle(s, !ports_ignored(now) && now > clear_end());
    if (!ports_ignored(now) && s.ic_valid != 0 && now >= clear_end() - 2 && now <= clear_end() + 3) count_fuzz++;

    // responses
    completion = 0;
    completion_tag = '0;
    if (s.rsp_valid && !ports_ignored(now)) begin
      case (s.rsp_data[63:62])
        2'd0: begin
          completion_tag = s.rsp_data[4:0];
          if (outstanding[completion_tag]) completion = 1;
        end
        2'd1: begin
          config_write_t w;
          w.at = now + 2;
          w.register_index = int'(s.rsp_data[59:56]);
          w.value = s.rsp_data[31:0];
          config_pending.push_back(w);
          if (last_acceptance > now - 10) lose_exact("configuration write with blocks in flight");
        end
        default: ;
      endcase
    end

    // presented request
    handshake = s.req_valid && s.req_ready;
    if (s.req_valid && !prev_presented) begin
      explain(s.req_line, now);
      if (exact && output_buffer.size() > 0) begin
        cur_cand = output_buffer[0];
        cur_source_known = 1;
      end
    end
    prev_presented = s.req_valid && !s.req_ready;

    // allocation and issue; away from exact mode the queue model runs on its own handshakes
    waiting = queue.size();
    allocate();
    issue(output_buffer.size() > 0 && s.req_ready, waiting);
    pred_valid = output_buffer.size() > 0;
    pred_line = pred_valid ? output_buffer[0].line : '0;
    pred_made = 1;

    // handshake bookkeeping
    if (handshake) begin
      write_record(cur_cand, cur_source_known, exact);
      issued_lines.push_back(s.req_line);
      while (issued_lines.size() > filter_entries) void'(issued_lines.pop_front());
    end

    // fetch blocks, then demand misses so that this edge's steps are seen as uncertain matches
    run_valid = seq_valid;
    run_start = seq_start;
    run_frontier = seq_frontier;
    seq_new_run = 0;
    accept_blocks(s.fb_valid & {2{s.fb_ready}}, s.fb_line0, s.fb_line1);
    take_refusal(run_valid, run_start, run_frontier);
    if (!ports_ignored(now) && enable_any()[2]) begin
      if (s.ic_valid[0] && s.ic_kind[0] == 1'b0) demand_miss(s.ic_line0, enable[2] == enable_any()[2]);
      if (s.ic_valid[1] && s.ic_kind[1] == 1'b0) demand_miss(s.ic_line1, enable[2] == enable_any()[2]);
    end

    // tag state after this edge
    outstanding &= ~free_next;
    free_next = '0;
    if (completion) free_next[completion_tag] = 1;
    if (handshake) outstanding[s.req_tag] = 1;
  endfunction

endclass
