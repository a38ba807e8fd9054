`timescale 1ns/1ps

module wsq_tb_chan
  import wsq_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_chan_n,
  input  logic         rst_core_n,
  input  logic [3:0]   valid,
  output logic [3:0]   ready,
  input  logic [255:0] data,
  input  logic [63:0]  tag,
  output logic [3:0]   stat_valid,
  input  logic [3:0]   stat_ready,
  output logic [63:0]  stat_data,
  input  int           groups_filled [DIES]
);

  localparam longint HELD = 64'h7FFF_FFFF_FFFF_FFFF;

  typedef enum int {IDLE, RECEIVE, ANSWER, HALT} die_state_t;

  typedef struct {
    longint due;
    logic [15:0] word;
    int die;
    int owner;
    bit answer;
    bit failed;
  } status_t;

  // settings
  int ppg;
  int order_length;
  logic [15:0] order [ORDER_DEPTH];
  int ready_percent [CHANNELS];
  int delay_min;
  int delay_max;
  bit hold_fine;
  int held_die;
  bit hold_die [DIES];
  bit hold_all;
  bit stray_after_reset;
  int burst_after_fine;
  int fail_at [DIES];
  bit keep_held;
  // A status held back stops the statuses queued behind it, unless pass_held lets those that are
  // due go first. A channel answers each die's status read on its own, so one withheld answer
  // does not stop the others.
  bit pass_held;
  // ready is held low in front of beat 3 of every word (1) or of the last word of a delivery (2)
  int stop_before [CHANNELS];

  // state of every die
  die_state_t state [DIES];
  int next [DIES];
  bit delivery [DIES];
  bit delivery_known [DIES];
  bit repeat_allowed [DIES];
  int page [DIES];
  int word [DIES];
  bit received_whole [DIES];
  int epoch [DIES];
  int passes_done [DIES];
  int freed_pages [DIES];
  int deliveries [DIES];
  longint answered_cycle [DIES];
  realtime released_at [DIES];
  realtime latency_max [DIES];
  int latency_count [DIES];
  logic [15:0] last_status [DIES];

  // state of every channel
  int beat [CHANNELS];
  int word_die [CHANNELS];
  logic [15:0] word_tag [CHANNELS];
  logic [255:0] word_data [CHANNELS];
  logic [7:0] word_skip [CHANNELS];
  bit word_uncorrectable [CHANNELS];
  int word_injection [CHANNELS];
  status_t pending [CHANNELS][$];

  // injected words and what reads of them showed
  int injections;
  int injected_die [INJECTIONS];
  int injected_epoch [INJECTIONS];
  int injected_group [INJECTIONS];
  int injected_page [INJECTIONS];
  logic [7:0] injected_corrected [INJECTIONS];
  logic [7:0] injected_uncorrectable [INJECTIONS];
  int injected_reads [INJECTIONS];

  // counts for the tests
  longint cycle;
  longint words_delivered;
  longint words_channel [CHANNELS];
  longint beats_channel [CHANNELS];
  longint beats_in_delivery [CHANNELS];
  int strays_safe;
  int strays_unsafe;
  int strays_burst;
  int answers_at_risk;
  int answers_kept;
  int answers_withdrawn;
  longint stray_cycle [CHANNELS];
  bit stray_due [CHANNELS];
  int stray_die_local;
  longint last_handover_cycle;
  bit core_low_before;
  bit chan_low_before;
  int reset_edges;
  bit power_on;

  initial begin
    for (int d = 0; d < DIES; d++) epoch[d] = 0;
    cycle = 0;
    core_low_before = 1;
    chan_low_before = 1;
    reset_edges = 0;
    power_on = 1;
    defaults();
  end

  // settings, state and counts as at power-on, also for a case that follows another in one run
  function automatic void defaults();
    ppg = 3;
    order_length = 0;
    for (int i = 0; i < ORDER_DEPTH; i++) order[i] = 16'hFFFF;
    delay_min = 0;
    delay_max = 20;
    hold_fine = 0;
    held_die = -1;
    hold_all = 0;
    stray_after_reset = 0;
    burst_after_fine = 0;
    keep_held = 0;
    pass_held = 0;
    stray_die_local = 5;
    for (int c = 0; c < CHANNELS; c++) begin
      ready_percent[c] = 100;
      stray_cycle[c] = -1000;
      stray_due[c] = 0;
      words_channel[c] = 0;
      beats_channel[c] = 0;
      stop_before[c] = 0;
      beats_in_delivery[c] = 0;
    end
    for (int d = 0; d < DIES; d++) begin
      fail_at[d] = -1;
      hold_die[d] = 0;
      latency_max[d] = 0;
      latency_count[d] = 0;
      last_status[d] = '0;
      clear_die(d);
    end
    clear_channels();
    injections = 0;
    words_delivered = 0;
    strays_safe = 0;
    strays_unsafe = 0;
    strays_burst = 0;
    answers_at_risk = 0;
    answers_kept = 0;
    answers_withdrawn = 0;
    last_handover_cycle = -1000;
  endfunction

  function automatic void clear_die(int d);
    state[d] = IDLE;
    next[d] = 0;
    delivery[d] = 0;
    delivery_known[d] = 1;
    repeat_allowed[d] = 0;
    page[d] = 0;
    word[d] = 0;
    received_whole[d] = 0;
    passes_done[d] = 0;
    freed_pages[d] = 0;
    deliveries[d] = 0;
    answered_cycle[d] = -1000;
    released_at[d] = 0;
  endfunction

  function automatic void clear_channels();
    for (int c = 0; c < CHANNELS; c++) begin
      beat[c] = 0;
      pending[c].delete();
      ready[c] = 1'b0;
      stat_valid[c] = 1'b0;
    end
    stat_data = '0;
  endfunction

  // the passes of whole blocks that cover at least 64 groups, as the specification orders them
  function automatic void make_order(int strings, int wordlines, output logic [15:0] list [ORDER_DEPTH]);
    int length = 0;
    for (int i = 0; i < ORDER_DEPTH; i++) list[i] = 16'hFFFF;
    for (int base = 0; base < 64 || base < strings * wordlines; base += strings * wordlines) begin
      int last = base + (wordlines - 1) * strings;
      for (int s = 0; s < strings; s++) begin
        list[length] = {COARSE, 14'(base + s)};
        length += 1;
      end
      for (int n = 1; n < wordlines; n++) begin
        for (int s = 0; s < strings; s++) begin
          list[length] = {COARSE, 14'(base + n * strings + s)};
          list[length + 1] = {MIDDLE, 14'(base + (n - 1) * strings + s)};
          list[length + 2] = {FINE, 14'(base + (n - 1) * strings + s)};
          length += 3;
        end
      end
      for (int s = 0; s < strings; s++) begin
        list[length] = {MIDDLE, 14'(last + s)};
        list[length + 1] = {FINE, 14'(last + s)};
        length += 2;
      end
    end
  endfunction

  function automatic string order_path(int strings, int wordlines);
    return $sformatf("tests/cases/pass_order_s%0d_l%0d.hex", strings, wordlines);
  endfunction

  // the model's file of the shape, or the bench's own order where tests/cases holds none
  function automatic void load_order(int strings, int wordlines);
    string path = order_path(strings, wordlines);
    int file = $fopen(path, "r");
    if (file != 0) begin
      $fclose(file);
      for (int i = 0; i < ORDER_DEPTH; i++) order[i] = 16'hFFFF;
      $readmemh(path, order);
    end else begin
      make_order(strings, wordlines, order);
    end
    order_length = 0;
    while (order_length < ORDER_DEPTH && order[order_length] != 16'hFFFF) order_length++;
    if (order_length == 0) fail($sformatf("no pass order for %0d strings and %0d word lines", strings,
                                          wordlines));
  endfunction

  function automatic int order_group(int index);
    return int'(order[index][13:0]);
  endfunction

  function automatic logic [1:0] order_pass(int index);
    return order[index][15:14];
  endfunction

  function automatic string expected_name(int d);
    if (next[d] >= order_length) return "none";
    return pass_name(order_pass(next[d]), order_group(next[d]));
  endfunction

  function automatic void flush_die(int d);
    clear_die(d);
    epoch[d]++;
    fail_at[d] = -1;
  endfunction

  function automatic void resume_die(int d);
    if (state[d] != HALT) fail($sformatf("resume of die %0d, which the bench holds not halted", d));
    state[d] = IDLE;
    delivery[d] = !delivery[d];
    delivery_known[d] = 1;
  endfunction

  function automatic void add_injection(int d, int group, int page_index, logic [7:0] corrected,
                                        logic [7:0] uncorrectable);
    if (injections == INJECTIONS) begin
      fail("too many injected words");
      return;
    end
    injected_die[injections] = d;
    injected_epoch[injections] = epoch[d];
    injected_group[injections] = group;
    injected_page[injections] = page_index;
    injected_corrected[injections] = corrected;
    injected_uncorrectable[injections] = uncorrectable;
    injected_reads[injections] = 0;
    injections++;
  endfunction

  function automatic void send_stray(int c, logic [15:0] status);
    status_t entry;
    entry.due = cycle;
    entry.word = status;
    entry.die = -1;
    entry.owner = -1;
    entry.answer = 0;
    entry.failed = 0;
    pending[c].push_back(entry);
  endfunction

  function automatic void release_die(int d);
    hold_die[d] = 0;
    foreach (pending[d / DIES_PER_CHANNEL][i]) begin
      if (pending[d / DIES_PER_CHANNEL][i].due == HELD && pending[d / DIES_PER_CHANNEL][i].owner == d) begin
        pending[d / DIES_PER_CHANNEL][i].due = cycle;
      end
    end
  endfunction

  function automatic void release_held();
    for (int c = 0; c < CHANNELS; c++) begin
      foreach (pending[c][i]) begin
        if (pending[c][i].due == HELD) pending[c][i].due = cycle;
      end
    end
  endfunction

  function automatic int held_count();
    int count = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      foreach (pending[c][i]) if (pending[c][i].due == HELD) count++;
    end
    return count;
  endfunction

  function automatic int pending_count();
    int count = 0;
    for (int c = 0; c < CHANNELS; c++) count += pending[c].size();
    return count;
  endfunction

  function automatic int pending_of(int d);
    int count = 0;
    foreach (pending[d / DIES_PER_CHANNEL][i]) if (pending[d / DIES_PER_CHANNEL][i].die == d) count++;
    return count;
  endfunction

  function automatic bit is_idle(int d);
    return state[d] == IDLE;
  endfunction

  function automatic bit receiving(int d);
    return state[d] == RECEIVE;
  endfunction

  function automatic bit is_halted(int d);
    return state[d] == HALT;
  endfunction

  function automatic string state_name(int d);
    return state[d].name();
  endfunction

  function automatic bit delivering(int c);
    for (int l = 0; l < DIES_PER_CHANNEL; l++) begin
      if (state[c * DIES_PER_CHANNEL + l] == RECEIVE) return 1;
    end
    return 0;
  endfunction

  function automatic bit stopped(int c);
    int d = word_die[c];
    if (stop_before[c] == 0 || beat[c] != 3) return 0;
    if (stop_before[c] == 1) return 1;
    return d < DIES && state[d] == RECEIVE && word[d] == WORDS - 1 && page[d] == ppg - 1;
  endfunction

  function automatic bit answering(int c);
    for (int l = 0; l < DIES_PER_CHANNEL; l++) begin
      if (state[c * DIES_PER_CHANNEL + l] == ANSWER) return 1;
    end
    return 0;
  endfunction

  // a good status for the delivery now in progress, sent early on purpose
  function automatic logic [15:0] status_of(int d);
    return {2'b00, 1'b0, 1'b0, delivery[d], 4'(order_group(next[d])), 3'd0, order_pass(next[d]),
            3'(d % DIES_PER_CHANNEL)};
  endfunction

  function automatic void answer(int d, logic [1:0] kind, int group, bit deliv, bit failed);
    int c = d / DIES_PER_CHANNEL;
    status_t entry;
    entry.due = cycle + longint'($urandom_range(delay_max, delay_min));
    if ((hold_fine && kind == FINE) || d == held_die || hold_die[d] || hold_all) entry.due = HELD;
    entry.word = {2'($urandom), 1'b0, failed, deliv, 4'(group), 3'd0, kind,
                  3'(d % DIES_PER_CHANNEL)};
    entry.die = d;
    entry.owner = d;
    entry.answer = 1;
    entry.failed = failed;
    pending[c].push_back(entry);
    if (kind == FINE) begin
      for (int i = 0; i < burst_after_fine; i++) begin
        entry.word = {2'b01, 6'd0, 4'(i), 3'd0, 2'd3, 3'd7};
        entry.die = -1;
        entry.owner = -1;
        entry.answer = 0;
        pending[c].push_back(entry);
        strays_burst++;
      end
    end
  endfunction

  function automatic void handed_over(int c, status_t entry);
    int d = entry.die;
    last_handover_cycle = cycle;
    if (d < 0) begin
      stray_cycle[c] = cycle;
      stray_due[c] = 1;
      return;
    end
    if (!entry.answer) return;
    if (state[d] != ANSWER) begin
      fail($sformatf("die %0d: status handed over in state %s", d, state[d].name()));
      return;
    end
    answered_cycle[d] = cycle;
    last_status[d] = entry.word;
    note($sformatf("die %0d: status %04h for %s handed over", d, entry.word, expected_name(d)));
    if (entry.failed) begin
      state[d] = HALT;
      return;
    end
    if (order_pass(next[d]) == FINE) freed_pages[d] += ppg;
    state[d] = IDLE;
    next[d]++;
    passes_done[d]++;
    received_whole[d] = 0;
    released_at[d] = $realtime;
  endfunction

  // a channel reset re-issues every outstanding pass with its delivery number toggled, and a status
  // handed over just before it may reach release after the toggle and count as unmatched
  function automatic void channel_reset();
    for (int d = 0; d < DIES; d++) begin
      case (state[d])
        RECEIVE, ANSWER: begin
          state[d] = IDLE;
          delivery[d] = !delivery[d];
          delivery_known[d] = 1;
        end
        IDLE: begin
          delivery_known[d] = 0;
          if (next[d] > 0 && cycle - answered_cycle[d] < 40) begin
            repeat_allowed[d] = 1;
            answers_at_risk++;
          end
        end
        default: ;
      endcase
    end
  endfunction

  // with keep_held, an answer still held survives a reset as a stray that remembers its die
  function automatic void drop_pending(int c);
    status_t kept [$];
    foreach (pending[c][i]) begin
      if (keep_held && pending[c][i].due == HELD && pending[c][i].owner >= 0) begin
        status_t entry;
        entry = pending[c][i];
        entry.die = -1;
        entry.answer = 0;
        kept.push_back(entry);
        answers_kept++;
      end
    end
    pending[c] = kept;
  endfunction

  // the controller withdraws what it still holds for a die once a new delivery of that die starts
  function automatic void withdraw(int c, int d);
    status_t kept [$];
    foreach (pending[c][i]) begin
      if (pending[c][i].owner == d && !(i == 0 && stat_valid[c])) begin
        answers_withdrawn++;
        note($sformatf("die %0d: held status %04h withdrawn", d, pending[c][i].word));
      end else begin
        kept.push_back(pending[c][i]);
      end
    end
    pending[c] = kept;
  endfunction

  function automatic void core_reset();
    for (int d = 0; d < DIES; d++) begin
      clear_die(d);
      epoch[d]++;
      fail_at[d] = -1;
    end
    injections = 0;
  endfunction

  function automatic int identify(int d, int group, int page_index, logic [63:0] value, int lanes);
    logic [255:0] candidate;
    for (int w = 0; w < WORDS; w++) begin
      candidate = page_word(d, epoch[d], group, page_index, w);
      if (candidate[64*lanes +: 64] == value) return w;
    end
    return -1;
  endfunction

  // names the page word that a wrong beat belongs to, searching recent groups of every die
  function automatic string locate(logic [63:0] value, int quarter);
    logic [31:0] low;
    for (int d = 0; d < DIES; d++) begin
      for (int e = epoch[d] > 1 ? epoch[d] - 2 : 0; e <= epoch[d]; e++) begin
        for (int g = 0; g < 2 * groups_filled[d] + 4; g++) begin
          for (int p = 0; p < 8; p++) begin
            for (int w = 0; w < WORDS; w++) begin
              low = page_lane(d, e, g, p, w, 2 * quarter);
              if (low == value[31:0] && page_lane(d, e, g, p, w, 2 * quarter + 1) == value[63:32]) begin
                return $sformatf(", which is die %0d epoch %0d group %0d page %0d word %0d", d, e,
                                 g, p, w);
              end
            end
          end
        end
      end
    end
    return ", which matches no recent page";
  endfunction

  function automatic void start_delivery(int c, int d, logic [15:0] t);
    int index = next[d];
    bit repeat_previous = 0;
    if (state[d] == HALT) begin
      fail($sformatf("die %0d delivers %s while halted", d, pass_name(t[4:3], int'(t[11:8]))));
      return;
    end
    if (state[d] == ANSWER) begin
      fail($sformatf("die %0d starts %s before the status of %s", d,
                     pass_name(t[4:3], int'(t[11:8])), expected_name(d)));
      return;
    end
    if (!t[13] || t[7:5] != 3'd0) begin
      fail($sformatf("die %0d: delivery of %s starts at page %0d without the first-beat flag", d,
                     pass_name(t[4:3], int'(t[11:8])), t[7:5]));
      return;
    end
    if (index >= order_length) begin
      fail($sformatf("die %0d delivers %s after its last expected pass", d,
                     pass_name(t[4:3], int'(t[11:8]))));
      return;
    end
    if (t[4:3] != order_pass(index) || t[11:8] != 4'(order_group(index))) begin
      if (repeat_allowed[d] && index > 0 && t[4:3] == order_pass(index - 1)
          && t[11:8] == 4'(order_group(index - 1))) begin
        repeat_previous = 1;
      end else begin
        fail($sformatf("die %0d delivers %s where %s is due", d, pass_name(t[4:3], int'(t[11:8])),
                       expected_name(d)));
        return;
      end
    end
    if (repeat_previous) begin
      next[d]--;
      passes_done[d]--;
      if (order_pass(next[d]) == FINE) freed_pages[d] -= ppg;
      received_whole[d] = 1;
    end else if (order_pass(index) == COARSE && groups_filled[d] <= order_group(index)) begin
      fail($sformatf("die %0d delivers %s before the group was filled", d, expected_name(d)));
      return;
    end
    if (delivery_known[d] && t[12] != delivery[d]) begin
      fail($sformatf("die %0d: %s carries delivery number %0d, expected %0d", d, expected_name(d),
                     t[12], delivery[d]));
      return;
    end
    if (!repeat_previous && released_at[d] > 0) begin
      realtime taken;
      taken = $realtime - released_at[d];
      if (taken > latency_max[d]) latency_max[d] = taken;
      latency_count[d]++;
      released_at[d] = 0;
    end
    withdraw(c, d);
    delivery[d] = t[12];
    delivery_known[d] = 1;
    repeat_allowed[d] = 0;
    note($sformatf("die %0d: %s delivery %0d starts", d, expected_name(d), t[12]));
    state[d] = RECEIVE;
    page[d] = 0;
    word[d] = 0;
    deliveries[d]++;
    beats_in_delivery[c] = 0;
  endfunction

  function automatic void start_word(int c, logic [15:0] t);
    int d = c * DIES_PER_CHANNEL + int'(t[2:0]);
    int group;
    word_die[c] = t[2:0] > 3'd5 ? DIES : d;
    word_tag[c] = t;
    word_skip[c] = 8'd0;
    word_uncorrectable[c] = 0;
    word_injection[c] = -1;
    if (t[2:0] > 3'd5) begin
      fail($sformatf("channel %0d: die field %0d out of range", c, t[2:0]));
      return;
    end
    if (state[d] != RECEIVE) begin
      start_delivery(c, d, t);
      if (state[d] != RECEIVE) return;
    end else if (t[4:3] != order_pass(next[d]) || t[11:8] != 4'(order_group(next[d]))
                 || t[12] != delivery[d]) begin
      fail($sformatf("die %0d: word of %s delivery %0d inside %s delivery %0d", d,
                     pass_name(t[4:3], int'(t[11:8])), t[12], expected_name(d), delivery[d]));
      return;
    end
    if (int'(t[7:5]) != page[d]) begin
      fail($sformatf("die %0d %s: page %0d where page %0d word %0d is due", d, expected_name(d),
                     t[7:5], page[d], word[d]));
      return;
    end
    group = order_group(next[d]);
    word_data[c] = page_word(d, epoch[d], group, page[d], word[d]);
    if (word[d] == 0) begin
      for (int i = 0; i < injections; i++) begin
        if (injected_die[i] == d && injected_epoch[i] == epoch[d] && injected_group[i] == group
            && injected_page[i] == page[d]) begin
          word_injection[c] = i;
          word_skip[c] = injected_uncorrectable[i];
          word_uncorrectable[c] = injected_uncorrectable[i] != 8'd0;
        end
      end
    end
  endfunction

  function automatic void end_word(int c);
    int d = word_die[c];
    words_delivered++;
    words_channel[c]++;
    if (d >= DIES) return;
    if (state[d] != RECEIVE) return;
    if (word_injection[c] >= 0) injected_reads[word_injection[c]]++;
    word[d]++;
    if (word[d] == WORDS) begin
      word[d] = 0;
      page[d]++;
    end
    if (page[d] == ppg) begin
      bit failed;
      failed = fail_at[d] == next[d] && !received_whole[d];
      if (failed) fail_at[d] = -1;
      state[d] = ANSWER;
      received_whole[d] = 1;
      answer(d, order_pass(next[d]), order_group(next[d]), delivery[d], failed);
    end
  endfunction

  function automatic void take_beat(int c);
    logic [15:0] t = tag[16*c +: 16];
    logic [63:0] value = data[64*c +: 64];
    int d;
    int w;
    if (beat[c] == 0) begin
      start_word(c, t);
    end else if (t[12:0] != word_tag[c][12:0] || t[15] != word_tag[c][15]) begin
      fail($sformatf("channel %0d: tag %04h within a word that began with %04h", c, t, word_tag[c]));
    end
    d = word_die[c];
    beats_in_delivery[c]++;
    beats_channel[c]++;
    if (d < DIES && state[d] == RECEIVE) begin
      w = word[d];
      if (t[13] != (beat[c] == 0 && w == 0)) begin
        fail($sformatf("die %0d %s page %0d word %0d beat %0d: first-beat flag %0d", d,
                       expected_name(d), page[d], w, beat[c], t[13]));
      end
      if (t[14] != (beat[c] == 3 && w == WORDS - 1)) begin
        fail($sformatf("die %0d %s page %0d word %0d beat %0d: last-beat flag %0d", d,
                       expected_name(d), page[d], w, beat[c], t[14]));
      end
      if (t[15] != word_uncorrectable[c]) begin
        fail($sformatf("die %0d %s page %0d word %0d: uncorrectable flag %0d, expected %0d", d,
                       expected_name(d), page[d], w, t[15], word_uncorrectable[c]));
      end
      for (int half = 0; half < 2; half++) begin
        int lane;
        lane = 2 * beat[c] + half;
        if (!word_skip[c][lane] && value[32*half +: 32] != word_data[c][32*lane +: 32]) begin
          int seen;
          seen = identify(d, order_group(next[d]), page[d], value, beat[c]);
          if (seen >= 0) begin
            fail($sformatf("die %0d %s page %0d: word %0d delivered where word %0d is due", d,
                           expected_name(d), page[d], seen, w));
          end else begin
            fail($sformatf("die %0d %s page %0d word %0d lane %0d: data %08h, expected %08h%s", d,
                           expected_name(d), page[d], w, lane, value[32*half +: 32],
                           word_data[c][32*lane +: 32], locate(value, beat[c])));
          end
          break;
        end
      end
    end
    beat[c]++;
    if (beat[c] == 4) begin
      beat[c] = 0;
      end_word(c);
    end
  endfunction

  always @(posedge clk) begin
    bit core_low;
    bit chan_low;
    core_low = !rst_core_n;
    chan_low = !rst_chan_n;
    cycle <= cycle + 1;
    if (core_low || chan_low) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (!power_on && reset_edges >= 1) begin
          if (valid[c] && ready[c]) fail($sformatf("channel %0d: beat taken in reset", c));
          if (stat_valid[c] && stat_ready[c]) fail($sformatf("status %0d: word taken in reset", c));
        end
        if (!power_on && reset_edges == 0 && stat_valid[c] && stat_ready[c]) begin
          handed_over(c, pending[c][0]);
        end
        if (stray_due[c]) strays_unsafe++;
        stray_due[c] = 0;
      end
      if (reset_edges == 0) begin
        if (core_low && !core_low_before) core_reset();
        else if (chan_low && !chan_low_before) channel_reset();
        for (int c = 0; c < CHANNELS; c++) begin
          beat[c] = 0;
          drop_pending(c);
          if (stray_after_reset && !power_on) begin
            send_stray(c, {2'b00, 1'b0, 1'b0, 1'b0, 4'(cycle), 3'd0, 2'd0, 3'(stray_die_local)});
            pending[c].push_front(pending[c].pop_back());
            stat_valid[c] <= 1'b1;
            stat_data[16*c +: 16] <= pending[c][0].word;
          end else begin
            stat_valid[c] <= 1'b0;
          end
          ready[c] <= 1'b1;
        end
      end else if (core_low && !core_low_before) begin
        core_reset();
      end
      reset_edges <= reset_edges + 1;
    end else begin
      reset_edges <= 0;
      power_on <= 0;
      for (int c = 0; c < CHANNELS; c++) begin
        if (valid[c] && ready[c]) take_beat(c);
        if (stat_valid[c] && stat_ready[c]) begin
          handed_over(c, pending[c].pop_front());
          stat_valid[c] <= 1'b0;
        end
        if (stray_due[c] && cycle - stray_cycle[c] >= 40) begin
          strays_safe++;
          stray_due[c] = 0;
        end
        if (pass_held && (!stat_valid[c] || stat_ready[c]) && pending[c].size() > 0
            && pending[c][0].due == HELD) begin
          foreach (pending[c][i]) begin
            if (pending[c][i].due != HELD) begin
              if (pending[c][i].due <= cycle) begin
                status_t due_entry;
                due_entry = pending[c][i];
                pending[c].delete(i);
                pending[c].push_front(due_entry);
              end
              break;
            end
          end
        end
        if ((!stat_valid[c] || stat_ready[c]) && pending[c].size() > 0
            && pending[c][0].due <= cycle) begin
          stat_valid[c] <= 1'b1;
          stat_data[16*c +: 16] <= pending[c][0].word;
        end
        ready[c] <= 1'($urandom_range(99) < ready_percent[c]) & !stopped(c);
      end
    end
    core_low_before <= core_low;
    chan_low_before <= chan_low;
  end

endmodule
