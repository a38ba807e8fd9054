`timescale 1ns/1ps

module wsq_tb_bridge
  import wsq_tb_pkg::*;
(
  input  logic            clk,
  input  logic            rst_fab_n,
  input  logic            rst_core_n,
  output logic            valid,
  input  logic            ready,
  output logic [255:0]    data,
  output logic [15:0]     tag,
  output logic            first,
  output logic            last,
  input  logic [DIES-1:0] admit,
  output int              groups_filled [DIES]
);

  localparam int STALL_LIMIT = 8;

  // settings
  int ppg;
  int planned [DIES];
  int rank [DIES];
  bit round_robin;
  int prefer;
  int gap_percent;
  int spacing;
  int page_gap;
  int slow_die;
  int slow_spacing;
  bit obey;
  int force_die;
  int corrupt_die;
  int strays;
  bit tail_after_reset;
  bit hold;
  bit mark_next;

  // state of every die
  int next_group [DIES];
  int next_page [DIES];
  int accepted [DIES];
  int epoch [DIES];
  int started [DIES];

  // page at the port
  bit active;
  bit tail;
  bit stray;
  bit admitted;
  bit on_high;
  bit forced;
  int die;
  int group;
  int page;
  int beat;
  int beats_taken;
  logic [15:0] page_tag;
  int stall;
  int idle_wait;
  int pointer;

  // records for the tests
  longint cycle;
  longint first_taken_cycle;
  longint last_page_cycle;
  longint release_cycle;
  int marked_die;
  int marked_group;
  int marked_page;
  bit mark_taken;
  // abandoned pages that held a slot
  int abandons;
  int abandoned_die;
  int abandoned_beats;
  longint abandoned_age;
  longint abandoned_last_age;
  int pages_sent;
  int stray_pages;
  int tail_die;
  int tail_group;
  int tail_page;
  int tail_beat;
  bit tail_pending;
  bit core_low_before;
  int reset_edges;
  bit power_on;

  initial begin
    for (int d = 0; d < DIES; d++) epoch[d] = 0;
    cycle = 0;
    core_low_before = 1;
    reset_edges = 0;
    power_on = 1;
    valid = 0;
    data = '0;
    tag = '0;
    first = 0;
    last = 0;
    defaults();
  end

  // settings, state and records as at power-on, also for a case that follows another in one run
  function automatic void defaults();
    ppg = 3;
    round_robin = 1;
    prefer = -1;
    gap_percent = 0;
    spacing = 1;
    page_gap = 0;
    slow_die = -1;
    slow_spacing = 1;
    obey = 1;
    force_die = -1;
    corrupt_die = -1;
    strays = 0;
    tail_after_reset = 0;
    hold = 0;
    mark_next = 0;
    for (int d = 0; d < DIES; d++) begin
      planned[d] = 0;
      rank[d] = d;
      clear_die(d);
    end
    active = 0;
    tail = 0;
    stray = 0;
    admitted = 0;
    on_high = 0;
    forced = 0;
    die = 0;
    group = 0;
    page = 0;
    beat = 0;
    beats_taken = 0;
    page_tag = '0;
    stall = 0;
    idle_wait = 0;
    pointer = 0;
    first_taken_cycle = 0;
    last_page_cycle = -1000;
    release_cycle = 0;
    marked_die = -1;
    marked_group = 0;
    marked_page = 0;
    mark_taken = 0;
    abandons = 0;
    abandoned_die = -1;
    abandoned_beats = 0;
    abandoned_age = 0;
    abandoned_last_age = 1000;
    pages_sent = 0;
    stray_pages = 0;
    tail_pending = 0;
    tail_die = 0;
    tail_group = 0;
    tail_page = 0;
    tail_beat = 0;
  endfunction

  function automatic void clear_die(int d);
    next_group[d] = 0;
    next_page[d] = 0;
    accepted[d] = 0;
    started[d] = 0;
    groups_filled[d] = 0;
  endfunction

  function automatic void flush_die(int d);
    clear_die(d);
    planned[d] = 0;
    epoch[d]++;
  endfunction

  function automatic void plan(int d, int pages);
    planned[d] += pages;
  endfunction

  function automatic bit idle();
    return !active && !tail_pending && strays == 0;
  endfunction

  function automatic int remaining();
    int total = 0;
    for (int d = 0; d < DIES; d++) total += planned[d];
    return total;
  endfunction

  function automatic void present();
    int spacing_now = (die == slow_die) ? slow_spacing : spacing;
    if (idle_wait > 0) begin
      idle_wait--;
      valid <= 1'b0;
      return;
    end
    valid <= 1'b1;
    first <= beat == 0 && !tail;
    last <= beat == WORDS - 1;
    tag <= page_tag;
    if (stray) data <= page_word(int'(page_tag[4:0]), 0, group, page, beat);
    else data <= page_word(die, epoch[die], group, page, beat);
    idle_wait = spacing_now - 1;
  endfunction

  function automatic void start_page(int d, bit insist);
    active = 1;
    tail = 0;
    stray = 0;
    admitted = admit[d] && !insist && cycle - release_cycle > 40;
    on_high = admit[d] && !insist;
    forced = insist;
    die = d;
    group = next_group[d];
    page = next_page[d];
    beat = 0;
    beats_taken = 0;
    stall = 0;
    page_tag = {8'(group), 3'(page), 5'(d)};
    if (page_gap > 0) idle_wait = pages_sent % page_gap;
    if (corrupt_die == d) begin
      page_tag[7:5] = 3'(page + 1);
      corrupt_die = -1;
    end
    if (mark_next) begin
      marked_die = d;
      marked_group = group;
      marked_page = page;
      mark_taken = 1;
      mark_next = 0;
    end
    pages_sent++;
  endfunction

  function automatic void start_stray();
    active = 1;
    tail = 0;
    stray = 1;
    admitted = cycle - release_cycle > 40;
    on_high = 0;
    forced = 0;
    die = 0;
    group = $urandom_range(255);
    page = $urandom_range(7);
    beat = 0;
    beats_taken = 0;
    stall = 0;
    page_tag = {8'(group), 3'(page), 5'(24 + $urandom_range(7))};
    strays--;
    stray_pages++;
  endfunction

  function automatic void start_tail();
    active = 1;
    tail = 1;
    stray = 0;
    admitted = 0;
    on_high = 0;
    forced = 0;
    die = tail_die;
    group = tail_group;
    page = tail_page;
    beat = tail_beat;
    beats_taken = 0;
    stall = 0;
    page_tag = {8'(group), 3'(page), 5'(die)};
    tail_pending = 0;
  endfunction

  function automatic void choose();
    if (tail_pending) begin
      start_tail();
      return;
    end
    if (hold) return;
    if (strays > 0) begin
      start_stray();
      return;
    end
    if (force_die >= 0 && planned[force_die] > 0) begin
      start_page(force_die, !admit[force_die]);
      force_die = -1;
      return;
    end
    if (prefer >= 0 && planned[prefer] > 0 && (admit[prefer] || !obey)) begin
      start_page(prefer, 0);
      return;
    end
    for (int i = 0; i < DIES; i++) begin
      int d;
      d = rank[(pointer + i) % DIES];
      if (planned[d] > 0 && (admit[d] || !obey)) begin
        start_page(d, 0);
        if (round_robin) pointer = (pointer + i + 1) % DIES;
        return;
      end
    end
  endfunction

  function automatic void page_done();
    active = 0;
    last_page_cycle = cycle;
    note($sformatf("fill: page done, die %0d group %0d page %0d%s", die, group, page,
                   tail ? " (tail)" : stray ? " (stray)" : ""));
    if (tail || stray) return;
    accepted[die]++;
    planned[die]--;
    next_page[die]++;
    if (next_page[die] == ppg) begin
      next_page[die] = 0;
      next_group[die]++;
      groups_filled[die] = next_group[die];
    end
  endfunction

  // The page in progress, unless all its beats were taken, is presented again from its first beat.
  // It held a slot if a beat was taken after it was presented on a high admission bit.
  function automatic void abandon(bit core);
    note($sformatf("fill: reset with die %0d group %0d page %0d at beat %0d, %0d taken", die, group,
                   page, beat, beats_taken));
    if (active && !tail && !stray && beats_taken > 0) begin
      if (on_high) abandons++;
      started[die]--;
      abandoned_die = die;
      abandoned_beats = beats_taken;
      abandoned_age = cycle - first_taken_cycle;
      if (tail_after_reset) begin
        tail_pending = 1;
        tail_die = die;
        tail_group = group;
        tail_page = page;
        tail_beat = beat;
      end
    end
    abandoned_last_age = cycle - last_page_cycle;
    active = 0;
    idle_wait = 0;
    if (core) begin
      for (int d = 0; d < DIES; d++) begin
        clear_die(d);
        planned[d] = 0;
        epoch[d]++;
      end
      strays = 0;
    end
  endfunction

  always @(posedge clk) begin
    bit core_low;
    bit low;
    core_low = !rst_core_n;
    low = !rst_fab_n || core_low;
    cycle <= cycle + 1;
    if (low) begin
      if (!power_on && reset_edges >= 1 && valid && ready) fail("fill beat taken in reset");
      if (reset_edges == 0 && !power_on) begin
        if (valid && ready && active) begin
          if (beat == 0 && !tail && !stray) started[die]++;
          beats_taken++;
          if (beat == WORDS - 1) page_done();
          else beat++;
        end
        abandon(core_low);
      end else if (core_low && !core_low_before && !power_on) begin
        abandon(1);
      end
      if (tail_pending && !power_on) begin
        start_tail();
        present();
      end else if (!active) begin
        valid <= 1'b0;
      end
      reset_edges <= reset_edges + 1;
    end else begin
      if (reset_edges != 0) release_cycle = cycle;
      reset_edges <= 0;
      power_on <= 0;
      if (valid && ready) begin
        if (beat == 0 && !tail) first_taken_cycle = cycle;
        if (beat == 0 && !tail && !stray) started[die]++;
        beats_taken++;
        stall = 0;
        if (beat == WORDS - 1) begin
          page_done();
        end else begin
          beat++;
        end
        valid <= 1'b0;
        if (active && gap_percent > 0 && $urandom_range(99) < gap_percent) begin
          idle_wait = $urandom_range(3, 1);
        end
      end else if (valid && !ready && active && !tail
                   && (admitted || admit[die] || (beats_taken > 0 && !forced))) begin
        stall++;
        if (stall == STALL_LIMIT) begin
          fail($sformatf("fill port held an admitted page of die %0d for %0d cycles at beat %0d",
                         die, STALL_LIMIT, beat));
        end
      end
      if (!valid || ready) begin
        if (!active) choose();
        if (active) present();
        else valid <= 1'b0;
      end
    end
    core_low_before <= core_low;
  end

endmodule
