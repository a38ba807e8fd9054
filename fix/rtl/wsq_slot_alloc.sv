module wsq_slot_alloc
  import wsq_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       fab_rst,
  input  logic                       scan_en_i,
  input  logic                       beat_valid_i,
  input  logic [CODE_WIDTH-1:0]      beat_code_i,
  input  logic [TAG_WIDTH-1:0]       beat_tag_i,
  input  logic                       beat_first_i,
  input  logic                       beat_last_i,
  input  logic [3:0]                 pages_per_group_i,
  input  logic [5:0]                 reserve_i,
  input  logic [4:0]                 window_i,
  input  logic                       inject_arm_i,
  input  logic [8:0]                 inject_a_i,
  input  logic [8:0]                 inject_b_i,
  input  logic                       inject_flip_a_i,
  input  logic                       inject_flip_b_i,
  output logic                       inject_done_o,
  output logic [NUM_BANKS-1:0]       claim_next_o,
  output logic [NUM_BANKS-1:0]       write_bank_o,
  output logic [ADDR_WIDTH-1:0]      write_addr_o,
  output logic [CODE_WIDTH-1:0]      write_code_o,
  output logic                       desc_write_o,
  output logic [SLOT_WIDTH-1:0]      desc_addr_o,
  output logic [DESC_WIDTH-1:0]      desc_data_o,
  output logic                       filled_o,
  output logic [4:0]                 filled_die_o,
  output logic                       filled_first_o,
  output logic                       filled_last_o,
  output logic [SLOT_WIDTH-1:0]      filled_slot_o,
  input  logic [NUM_BANKS-1:0]       reading_bank_i,
  input  logic                       free_i,
  input  logic [SLOT_WIDTH-1:0]      free_slot_i,
  input  logic                       flush_i,
  input  logic [4:0]                 flush_die_i,
  input  logic [NUM_DIES-1:0]        halted_i,
  input  logic [NUM_CHANNELS-1:0]    hold_i,
  output logic [NUM_DIES-1:0]        admit_o,
  output logic                       lost_o,
  output logic                       tag_error_o,
  output logic                       fill_busy_o,
  output logic [4:0]                 fill_die_o,
  output logic [NUM_DIES*6-1:0]      held_o,
  output logic [5:0]                 free_count_o,
  output logic [3:0]                 holding_count_o,
  output logic                       any_holding_o
);

  // slot and die bookkeeping
  logic [NUM_SLOTS-1:0]  used_q;
  logic [4:0]            owner_q [NUM_SLOTS];
  logic [5:0]            held_q [NUM_DIES];
  logic [2:0]            expect_page_q [NUM_DIES];
  logic [7:0]            expect_group_q [NUM_DIES];
  logic [SLOT_WIDTH-1:0] tail_q [NUM_DIES];

  // page being filled
  logic                  page_active_q;
  logic [4:0]            page_die_q;
  logic [SLOT_WIDTH-1:0] page_slot_q;
  logic [2:0]            page_num_q;
  logic [WORD_WIDTH-1:0] word_q;
  logic                  fab_rst_q;
  logic                  fab_released;

  // slot choice for the next page
  logic [NUM_BANKS-1:0]  reading_q;
  logic [SLOT_WIDTH-1:0] choice_q;
  logic                  choice_ok_q;
  logic [SLOT_WIDTH-1:0] choice;
  logic                  choice_ok;

  // write stages
  logic                  claim_valid_q;
  logic [NUM_BANKS-1:0]  claim_next;
  logic [NUM_BANKS-1:0]  claim_q;
  logic [ADDR_WIDTH-1:0] stage_addr_q;
  logic [CODE_WIDTH-1:0] stage_code_q;
  logic [NUM_BANKS-1:0]  write_bank_q;
  logic [ADDR_WIDTH-1:0] write_addr_q;
  logic [CODE_WIDTH-1:0] write_code_q;
  logic                  stage_clk;
  logic                  write_clk;

  // admission
  logic [7:0]            span_q;
  logic [NUM_DIES-1:0]   holding;
  logic [5:0]            shortfall_q [NUM_DIES];
  logic [5:0]            free_count;
  logic [5:0]            free_count_q;
  logic [4:0]            holding_count;
  logic [4:0]            holding_count_q;
  logic [8:0]            reserved_part [NUM_CHANNELS];
  logic [8:0]            reserved_part_q [NUM_CHANNELS];
  logic [5:0]            free_aligned_q;
  logic                  room_aligned_q;
  logic [10:0]           reserved_sum;
  logic [5:0]            unreserved_q;
  logic                  room_q;
  logic [NUM_DIES-1:0]   admit_q;

  // beat decode
  logic                  beat;
  logic                  first;
  logic [4:0]            tag_die;
  logic                  die_ok;
  logic [4:0]            tag_index;
  logic [2:0]            tag_page;
  logic [7:0]            tag_group;
  logic [SLOT_WIDTH-1:0] tag_tail;
  logic [4:0]            free_owner;
  logic                  open_page;
  logic                  write_beat;
  logic                  complete;
  logic                  abandon;
  logic [SLOT_WIDTH-1:0] slot;
  logic [WORD_WIDTH-1:0] word;
  logic                  group_done;
  logic [CODE_WIDTH-1:0] flip_mask;
  logic                  bookkeeping_clk;
  logic                  bookkeeping_enable;

  assign beat = beat_valid_i;
  assign first = beat & beat_first_i;
  assign tag_die = beat_tag_i[4:0];
  assign die_ok = tag_die < 5'(NUM_DIES);
  assign tag_index = die_ok ? tag_die : 5'd0;

  // expected place and last slot of the tagged die
  always_comb begin
    tag_page = '0;
    tag_group = '0;
    tag_tail = '0;
    for (int d = 0; d < NUM_DIES; d++) begin
      if (tag_index == 5'(d)) begin
        tag_page = expect_page_q[d];
        tag_group = expect_group_q[d];
        tag_tail = tail_q[d];
      end
    end
  end

  always_comb begin
    free_owner = '0;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      if (free_slot_i == 6'(s)) begin
        free_owner = owner_q[s];
      end
    end
  end

  // a page of one beat is not a page; it is dropped and counted as lost
  assign open_page = first & die_ok & choice_ok_q & ~beat_last_i;

  assign slot = first ? choice_q : page_slot_q;
  assign word = first ? 7'd0 : word_q;
  assign write_beat = open_page | (beat & ~beat_first_i & page_active_q);

  // the last beat is never the first, so completion works from the registered page
  assign complete = beat & ~beat_first_i & beat_last_i & page_active_q;
  assign group_done = page_num_q == 3'(pages_per_group_i - 4'd1);

  // beats keep arriving during a fab reset, because the fab side drains what the port took, so the
  // page in progress is abandoned at the release, or by a first beat that arrives before its last beat
  assign fab_released = fab_rst_q & ~fab_rst;
  assign abandon = page_active_q & (first | (fab_released & ~complete));

  // free slot for the next page, in a bank that no engine is reading where possible
  always_comb begin
    logic [NUM_BANKS-1:0] bank_free;
    logic [NUM_BANKS-1:0] bank_quiet;
    logic [1:0]           bank;
    logic [15:0]          bank_slots;
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_free[b] = ~&used_q[16*b +: 16];
    end
    bank_quiet = bank_free & ~reading_q;
    bank = 2'd0;
    if (bank_quiet != '0) begin
      for (int b = NUM_BANKS - 1; b >= 0; b--) begin
        if (bank_quiet[b]) begin
          bank = 2'(b);
        end
      end
    end else begin
      for (int b = NUM_BANKS - 1; b >= 0; b--) begin
        if (bank_free[b]) begin
          bank = 2'(b);
        end
      end
    end
    bank_slots = ~used_q[16*bank +: 16];
    choice = {bank, 4'd0};
    for (int s = 15; s >= 0; s--) begin
      if (bank_slots[s]) begin
        choice = {bank, 4'(s)};
      end
    end
    choice_ok = bank_free != '0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reading_q <= '0;
      choice_q <= '0;
      choice_ok_q <= 1'b0;
    end else begin
      reading_q <= reading_bank_i;
      choice_q <= choice;
      choice_ok_q <= choice_ok & ~open_page;
    end
  end

  // page in progress
  always_ff @(posedge clk) begin
    if (rst) begin
      fab_rst_q <= 1'b0;
    end else begin
      fab_rst_q <= fab_rst;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      page_active_q <= 1'b0;
      page_die_q <= '0;
      page_slot_q <= '0;
      page_num_q <= '0;
      word_q <= '0;
    end else if (first) begin
      page_active_q <= open_page;
      page_die_q <= tag_die;
      page_slot_q <= choice_q;
      page_num_q <= tag_page;
      word_q <= 7'd1;
    end else if (abandon) begin
      page_active_q <= 1'b0;
    end else if (beat) begin
      if (beat_last_i) begin
        page_active_q <= 1'b0;
      end
      word_q <= word_q + 7'd1;
    end
  end

  // slots, owners and per-die counts
  assign bookkeeping_enable = rst | open_page | complete | abandon | free_i | flush_i;

  wsq_clk_gate u_gate_bookkeeping (
    .clk_i     (clk),
    .en_i      (bookkeeping_enable),
    .test_en_i (scan_en_i),
    .gclk_o    (bookkeeping_clk)
  );

  always_ff @(posedge bookkeeping_clk) begin
    if (rst) begin
      used_q <= '0;
    end else begin
      for (int s = 0; s < NUM_SLOTS; s++) begin
        if (open_page & (choice_q == 6'(s))) begin
          used_q[s] <= 1'b1;
        end else if ((free_i & (free_slot_i == 6'(s))) | (abandon & (page_slot_q == 6'(s)))) begin
          used_q[s] <= 1'b0;
        end else if (flush_i & used_q[s] & (owner_q[s] == flush_die_i)) begin
          used_q[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge bookkeeping_clk) begin
    if (open_page) begin
      owner_q[choice_q] <= tag_die;
    end
  end

  always_ff @(posedge bookkeeping_clk) begin
    for (int d = 0; d < NUM_DIES; d++) begin
      if (rst | (flush_i & (flush_die_i == 5'(d)))) begin
        held_q[d] <= '0;
        expect_page_q[d] <= '0;
        expect_group_q[d] <= '0;
        tail_q[d] <= '0;
      end else begin
        held_q[d] <= held_q[d]
                   + {5'd0, open_page & (tag_die == 5'(d))}
                   - {5'd0, free_i & (free_owner == 5'(d))}
                   - {5'd0, abandon & (page_die_q == 5'(d))};
        if (complete & (page_die_q == 5'(d))) begin
          tail_q[d] <= page_slot_q;
          if (group_done) begin
            expect_page_q[d] <= '0;
            expect_group_q[d] <= expect_group_q[d] + 8'd1;
          end else begin
            expect_page_q[d] <= expect_page_q[d] + 3'd1;
          end
        end
      end
    end
  end

  // error injection on the written beat
  always_comb begin
    flip_mask = '0;
    for (int i = 0; i < CODE_WIDTH; i++) begin
      flip_mask[i] = (inject_flip_a_i & (inject_a_i == 9'(i))) ^ (inject_flip_b_i & (inject_b_i == 9'(i)));
    end
  end

  // write stage: pass select registers the same claim, so both hold it in the same cycle
  assign claim_next = write_beat ? bank_onehot(slot[5:4]) : 3'b000;

  wsq_clk_gate u_gate_stage (
    .clk_i     (clk),
    .en_i      (write_beat),
    .test_en_i (scan_en_i),
    .gclk_o    (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_addr_q <= {slot[3:0], word};
    stage_code_q <= beat_code_i ^ (flip_mask & {CODE_WIDTH{inject_arm_i}});
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      claim_valid_q <= 1'b0;
      claim_q <= '0;
      write_bank_q <= '0;
    end else begin
      claim_valid_q <= write_beat;
      claim_q <= claim_next;
      write_bank_q <= claim_q;
    end
  end

  // transport stage to the bank registers, aligned with the registered grant
  wsq_clk_gate u_gate_write (
    .clk_i     (clk),
    .en_i      (claim_valid_q),
    .test_en_i (scan_en_i),
    .gclk_o    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_addr_q <= stage_addr_q;
    write_code_q <= stage_code_q;
  end

  assign claim_next_o = claim_next;
  assign write_bank_o = write_bank_q;
  assign write_addr_o = write_addr_q;
  assign write_code_o = write_code_q;

  // link from the previous page of the group, and notice to the engine
  always_ff @(posedge clk) begin
    if (rst) begin
      desc_write_o <= 1'b0;
      filled_o <= 1'b0;
      lost_o <= 1'b0;
      tag_error_o <= 1'b0;
      inject_done_o <= 1'b0;
    end else begin
      desc_write_o <= open_page & (tag_page != 3'd0);
      filled_o <= complete;
      lost_o <= abandon | (first & die_ok & ~open_page);
      tag_error_o <= first & (~die_ok
                            | (beat_tag_i[7:5] != tag_page)
                            | (beat_tag_i[15:8] != tag_group));
      inject_done_o <= write_beat & inject_arm_i;
    end
  end

  always_ff @(posedge clk) begin
    desc_addr_o <= tag_tail;
    desc_data_o <= {22'd0, choice_q};
    filled_die_o <= page_die_q;
    filled_first_o <= page_num_q == 3'd0;
    filled_last_o <= group_done;
    filled_slot_o <= page_slot_q;
  end

  // admission
  // every term is taken from the slot table and held counts of one cycle and kept in step with the
  // others; the reservations take a stage for the shortfall of each die and one for the sum of each
  // channel, because their sum from the held counts does not fit one cycle
  always_comb begin
    free_count = 6'(NUM_SLOTS);
    holding_count = '0;
    for (int d = 0; d < NUM_DIES; d++) begin
      holding[d] = held_q[d] != 6'd0;
      holding_count = holding_count + 5'(holding[d]);
    end
    for (int s = 0; s < NUM_SLOTS; s++) begin
      free_count = free_count - 6'(used_q[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int d = 0; d < NUM_DIES; d++) begin
        shortfall_q[d] <= '0;
      end
      free_count_q <= 6'(NUM_SLOTS);
      holding_count_q <= '0;
    end else begin
      for (int d = 0; d < NUM_DIES; d++) begin
        shortfall_q[d] <= (holding[d] & (held_q[d] < reserve_i)) ? reserve_i - held_q[d] : 6'd0;
      end
      free_count_q <= free_count;
      holding_count_q <= holding_count;
    end
  end

  // reservations of each channel
  always_comb begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      reserved_part[c] = '0;
    end
    for (int d = 0; d < NUM_DIES; d++) begin
      reserved_part[d / DIES_PER_CHANNEL] = reserved_part[d / DIES_PER_CHANNEL] + 9'(shortfall_q[d]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        reserved_part_q[c] <= '0;
      end
      free_aligned_q <= 6'(NUM_SLOTS);
      room_aligned_q <= 1'b1;
    end else begin
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        reserved_part_q[c] <= reserved_part[c];
      end
      free_aligned_q <= free_count_q;
      room_aligned_q <= holding_count_q < 5'(MAX_HOLDING_DIES);
    end
  end

  // unreserved free slots
  always_comb begin
    reserved_sum = '0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      reserved_sum = reserved_sum + 11'(reserved_part_q[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      unreserved_q <= '0;
      room_q <= 1'b1;
    end else begin
      unreserved_q <= ({5'd0, free_aligned_q} > reserved_sum) ? 6'({5'd0, free_aligned_q} - reserved_sum) : 6'd0;
      room_q <= room_aligned_q;
    end
  end

  // window in slots, registered because it changes only while no die holds slots
  always_ff @(posedge clk) begin
    if (rst) begin
      span_q <= '0;
    end else begin
      span_q <= {3'd0, window_i} * {4'd0, pages_per_group_i};
    end
  end

  // admission of every die, with the held counts, halts and holds of the cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      admit_q <= '0;
    end else begin
      for (int d = 0; d < NUM_DIES; d++) begin
        if (holding[d]) begin
          admit_q[d] <= ~halted_i[d]
                      & ({2'd0, held_q[d]} < span_q)
                      & ((held_q[d] < reserve_i) | (unreserved_q != 6'd0));
        end else begin
          admit_q[d] <= ~halted_i[d]
                      & ~hold_i[d / DIES_PER_CHANNEL]
                      & room_q
                      & (unreserved_q >= reserve_i);
        end
      end
    end
  end

  assign admit_o = admit_q;
  assign fill_busy_o = page_active_q;
  assign fill_die_o = page_die_q;
  assign free_count_o = free_count_q;
  assign holding_count_o = holding_count_q[3:0];
  assign any_holding_o = |holding;

  for (genvar d = 0; d < NUM_DIES; d++) begin : g_held
    assign held_o[d*6 +: 6] = held_q[d];
  end

endmodule
