module wsq_die_pair
  import wsq_pkg::*;
#(
  parameter int FIRST_DIE = 0
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    chan_rst,
  input  logic                    scan_en_i,
  input  logic [3:0]              pages_per_group_i,
  input  logic [3:0]              strings_i,
  input  logic [10:0]             wordlines_i,
  input  logic                    grant_i,
  output logic                    load_o,
  output logic                    load_new_o,
  output logic                    load_valid_o,
  output logic [2:0]              load_bank_o,
  output logic [ADDR_WIDTH-1:0]   load_addr_o,
  output logic [META_WIDTH-1:0]   load_meta_o,
  input  logic [1:0]              filled_i,
  input  logic                    filled_first_i,
  input  logic                    filled_last_i,
  input  logic [SLOT_WIDTH-1:0]   filled_slot_i,
  output logic                    link_req_o,
  output logic [SLOT_WIDTH-1:0]   link_slot_o,
  input  logic                    link_ack_i,
  input  logic                    link_valid_i,
  input  logic [SLOT_WIDTH-1:0]   link_next_i,
  output logic [1:0]              await_o,
  output logic [3:0]              pass_o,
  output logic [15:0]             group_o,
  output logic [1:0]              delivery_o,
  output logic [2*SLOT_WIDTH-1:0] head_slot_o,
  input  logic [1:0]              done_i,
  input  logic [1:0]              fail_i,
  input  logic [1:0]              resume_i,
  input  logic [1:0]              flush_i,
  output logic [1:0]              halted_o,
  output logic [2:0]              reading_bank_o
);

  typedef enum logic [2:0] {
    IDLE,
    ARM,
    SEND,
    AWAIT,
    HALT,
    RESTART,
    QUEUE
  } state_t;

  // the pair starts on an even die of its channel, so the second die differs in bit 0 alone
  localparam logic [2:0] PAIR_IN_CHANNEL = 3'(FIRST_DIE % DIES_PER_CHANNEL);

  // per-die view for the shared word pointer
  logic [1:0]            arm;
  logic [1:0]            send;
  logic [1:0]            want;
  logic [1:0]            take;
  logic [1:0]            restart;
  logic [1:0]            restarting;
  logic [1:0]            die_pass [2];
  logic [7:0]            die_group [2];
  logic [1:0]            die_delivery;
  logic [SLOT_WIDTH-1:0] die_ring_slot [2];

  // word pointer, shared by the two dies
  logic                  sender_clk;
  logic                  sender_enable;
  logic                  owner_q;
  logic                  turn_q;
  logic [SLOT_WIDTH-1:0] ptr_slot_q;
  logic [2:0]            ptr_page_q;
  logic [WORD_WIDTH-1:0] ptr_word_q;
  logic                  ptr_ok_q;
  logic                  ptr_more_q;
  logic                  first_load_q;
  logic                  pending_q;
  logic                  link_want_q;
  logic                  link_wait_q;
  logic                  link_ok_q;
  logic [SLOT_WIDTH-1:0] link_slot_q;

  logic                  sender_free;
  logic [2:0]            page_last;
  logic                  sending;
  logic                  arming;
  logic                  owner_restart;
  logic                  load;
  logic                  advance;
  logic                  last_word;
  logic                  page_end;
  logic                  take_link;
  logic [2:0]            die_in_channel;

  assign page_last = 3'(pages_per_group_i - 4'd1);

  for (genvar d = 0; d < 2; d++) begin : g_die
    logic                  die_clk;
    logic                  enable;
    state_t                state_q;
    state_t                state_next;

    // program order
    logic [10:0]           wordline_q;
    logic [2:0]            string_q;
    logic [1:0]            step_q;
    logic                  tail_q;
    logic [7:0]            head_q;
    logic [7:0]            filled_q;
    logic                  delivery_q;
    logic [SLOT_WIDTH-1:0] ring_q [GROUP_RING];

    // pass of this die
    logic [1:0]            pass_q;
    logic [7:0]            group_q;
    logic                  sent_q;

    logic [2:0]            string_last;
    logic [10:0]           wordline_last;
    logic                  coarse_now;
    logic [3:0]            offset;
    logic [7:0]            resident;
    logic                  pass_ready;
    logic                  done;
    logic                  fail;

    assign string_last = 3'(strings_i - 4'd1);
    assign wordline_last = wordlines_i - 11'd1;

    // next pass of the program order
    assign coarse_now = ~tail_q & (step_q == PASS_COARSE);

    always_comb begin
      if (~coarse_now) begin
        offset = 4'd0;
      end else if (wordline_q == 11'd0) begin
        offset = {1'b0, string_q};
      end else begin
        offset = strings_i;
      end
    end

    assign resident = filled_q - head_q;
    assign pass_ready = resident > {4'd0, offset};

    // state
    assign done = (state_q == AWAIT) & done_i[d];
    assign fail = (state_q == AWAIT) & fail_i[d] & ~done_i[d];
    assign restart[d] = chan_rst & ((state_q == ARM) | (state_q == SEND) | ((state_q == AWAIT) & ~done_i[d] & ~fail_i[d]));
    assign restarting[d] = state_q == RESTART;
    assign arm[d] = state_q == ARM;
    assign send[d] = state_q == SEND;
    assign want[d] = ((state_q == IDLE) & pass_ready) | (state_q == QUEUE);

    always_comb begin
      state_next = state_q;
      case (state_q)
        IDLE: begin
          if (take[d]) begin
            state_next = ARM;
          end
        end
        ARM: begin
          state_next = SEND;
        end
        SEND: begin
          if (grant_i & ~ptr_more_q) begin
            state_next = AWAIT;
          end
        end
        AWAIT: begin
          if (done) begin
            state_next = IDLE;
          end else if (fail) begin
            state_next = HALT;
          end
        end
        HALT: begin
          if (flush_i[d]) begin
            state_next = IDLE;
          end else if (resume_i[d]) begin
            state_next = QUEUE;
          end
        end
        RESTART: begin
          if (~chan_rst & ~link_wait_q) begin
            state_next = QUEUE;
          end
        end
        QUEUE: begin
          if (take[d]) begin
            state_next = ARM;
          end
        end
        default: begin
          state_next = IDLE;
        end
      endcase
      if (restart[d]) begin
        state_next = RESTART;
      end
    end

    // every register of this die changes only in a cycle that raises enable
    assign enable = rst
                  | arm[d]
                  | send[d]
                  | restarting[d]
                  | take[d]
                  | restart[d]
                  | done
                  | fail
                  | ((state_q == HALT) & (flush_i[d] | resume_i[d]))
                  | filled_i[d];

    wsq_clk_gate u_gate (
      .clk_i     (clk),
      .en_i      (enable),
      .test_en_i (scan_en_i),
      .gclk_o    (die_clk)
    );

    always_ff @(posedge die_clk) begin
      if (rst) begin
        state_q <= IDLE;
      end else begin
        state_q <= state_next;
      end
    end

    // program order
    always_ff @(posedge die_clk) begin
      if (rst | ((state_q == HALT) & flush_i[d])) begin
        wordline_q <= '0;
        string_q <= '0;
        step_q <= PASS_COARSE;
        tail_q <= 1'b0;
        head_q <= '0;
        filled_q <= '0;
        delivery_q <= 1'b0;
      end else begin
        if (filled_i[d] & filled_last_i) begin
          filled_q <= filled_q + 8'd1;
        end
        if (((state_q == HALT) & resume_i[d]) | ((state_q == RESTART) & ~chan_rst & ~link_wait_q & sent_q)) begin
          delivery_q <= ~delivery_q;
        end
        if (done & (pass_q == PASS_FINE)) begin
          head_q <= head_q + 8'd1;
        end
        if (done) begin
          if (~tail_q & (wordline_q == 11'd0)) begin
            if (string_q >= string_last) begin
              string_q <= '0;
              if (wordline_last == 11'd0) begin
                tail_q <= 1'b1;
                step_q <= PASS_MIDDLE;
              end else begin
                wordline_q <= 11'd1;
              end
            end else begin
              string_q <= string_q + 3'd1;
            end
          end else if (~tail_q) begin
            if (step_q == PASS_COARSE) begin
              step_q <= PASS_MIDDLE;
            end else if (step_q == PASS_MIDDLE) begin
              step_q <= PASS_FINE;
            end else begin
              step_q <= PASS_COARSE;
              if (string_q >= string_last) begin
                string_q <= '0;
                if (wordline_q >= wordline_last) begin
                  tail_q <= 1'b1;
                  step_q <= PASS_MIDDLE;
                end else begin
                  wordline_q <= wordline_q + 11'd1;
                end
              end else begin
                string_q <= string_q + 3'd1;
              end
            end
          end else begin
            if (step_q == PASS_MIDDLE) begin
              step_q <= PASS_FINE;
            end else begin
              step_q <= PASS_MIDDLE;
              if (string_q >= string_last) begin
                string_q <= '0;
                tail_q <= 1'b0;
                wordline_q <= '0;
                step_q <= PASS_COARSE;
              end else begin
                string_q <= string_q + 3'd1;
              end
            end
          end
        end
      end
    end

    // first slot of every resident group
    always_ff @(posedge die_clk) begin
      if (filled_i[d] & filled_first_i) begin
        ring_q[filled_q[3:0]] <= filled_slot_i;
      end
    end

    // pass of this die, chosen when the die takes the pointer from IDLE
    always_ff @(posedge die_clk) begin
      if (rst) begin
        pass_q <= PASS_COARSE;
        group_q <= '0;
        sent_q <= 1'b0;
      end else begin
        if (take[d] & (state_q == IDLE)) begin
          pass_q <= step_q;
          group_q <= head_q + {4'd0, offset};
        end
        if (state_q == ARM) begin
          sent_q <= 1'b0;
        end else if ((state_q == SEND) & grant_i) begin
          sent_q <= 1'b1;
        end
      end
    end

    assign die_pass[d] = pass_q;
    assign die_group[d] = group_q;
    assign die_delivery[d] = delivery_q;
    assign die_ring_slot[d] = ring_q[group_q[3:0]];

    assign await_o[d] = state_q == AWAIT;
    assign pass_o[2*d +: 2] = pass_q;
    assign group_o[8*d +: 8] = group_q;
    assign delivery_o[d] = delivery_q;
    assign head_slot_o[SLOT_WIDTH*d +: SLOT_WIDTH] = ring_q[group_q[3:0]];
    assign halted_o[d] = state_q == HALT;
  end

  // pointer hand-over: a free pointer goes to the die that asks, and to the die whose turn it is
  // when both ask, so neither waits more than one pass of the other
  assign sender_free = ~|arm & ~|send & ~chan_rst & ~link_wait_q;
  assign take[0] = sender_free & want[0] & (~want[1] | ~turn_q);
  assign take[1] = sender_free & want[1] & (~want[0] | turn_q);

  assign arming = |arm;
  assign sending = |send;
  assign owner_restart = |(restart & (arm | send));
  assign die_in_channel = PAIR_IN_CHANNEL | {2'b00, owner_q};

  // request loads, in the masked cycle after a grant or into an empty request register
  assign load = sending & ~owner_restart & (grant_i | (~pending_q & ptr_ok_q & ptr_more_q));
  assign advance = load & ptr_ok_q & ptr_more_q;
  assign last_word = ptr_word_q == 7'd127;
  assign page_end = last_word & (ptr_page_q == page_last);
  assign take_link = sending & ~owner_restart & ~ptr_ok_q & link_ok_q;

  assign load_o = load | (|restarting) | (|restart);
  assign load_new_o = first_load_q;
  assign load_valid_o = advance;
  assign load_bank_o = bank_onehot(ptr_slot_q[5:4]);
  assign load_addr_o = {ptr_slot_q[3:0], ptr_word_q};
  assign load_meta_o = {last_word, ptr_word_q == 7'd0, die_delivery[owner_q], die_group[owner_q][3:0], ptr_page_q,
                        die_pass[owner_q], die_in_channel};

  assign link_req_o = link_want_q & sending;
  assign link_slot_o = ptr_slot_q;

  assign sender_enable = rst
                       | arming
                       | sending
                       | (|restarting)
                       | (|restart)
                       | (|take)
                       | link_valid_i;

  wsq_clk_gate u_gate_sender (
    .clk_i     (clk),
    .en_i      (sender_enable),
    .test_en_i (scan_en_i),
    .gclk_o    (sender_clk)
  );

  // word pointer and link to the next page
  always_ff @(posedge sender_clk) begin
    if (rst) begin
      owner_q <= 1'b0;
      turn_q <= 1'b0;
      ptr_slot_q <= '0;
      ptr_page_q <= '0;
      ptr_word_q <= '0;
      ptr_ok_q <= 1'b0;
      ptr_more_q <= 1'b0;
      first_load_q <= 1'b0;
      pending_q <= 1'b0;
      link_want_q <= 1'b0;
      link_wait_q <= 1'b0;
      link_ok_q <= 1'b0;
      link_slot_q <= '0;
    end else begin
      if (|take) begin
        owner_q <= take[1];
        turn_q <= take[0];
      end

      if (link_valid_i) begin
        link_wait_q <= 1'b0;
        link_slot_q <= link_next_i;
      end
      if (link_ack_i & link_req_o) begin
        link_want_q <= 1'b0;
        link_wait_q <= 1'b1;
      end

      if (arming) begin
        ptr_slot_q <= die_ring_slot[owner_q];
        ptr_page_q <= '0;
        ptr_word_q <= '0;
        ptr_ok_q <= 1'b1;
        ptr_more_q <= 1'b1;
        first_load_q <= 1'b1;
        link_want_q <= 1'b1;
        link_ok_q <= 1'b0;
      end else if ((|restart) | (|restarting)) begin
        ptr_ok_q <= 1'b0;
        ptr_more_q <= 1'b0;
        pending_q <= 1'b0;
        link_want_q <= 1'b0;
        link_ok_q <= 1'b0;
      end else if (sending) begin
        if (link_valid_i) begin
          link_ok_q <= 1'b1;
        end
        if (load) begin
          pending_q <= advance;
        end
        if (advance) begin
          first_load_q <= 1'b0;
          if (~last_word) begin
            ptr_word_q <= ptr_word_q + 7'd1;
          end else if (page_end) begin
            ptr_more_q <= 1'b0;
          end else begin
            ptr_page_q <= ptr_page_q + 3'd1;
            ptr_word_q <= '0;
            if (link_ok_q) begin
              ptr_slot_q <= link_slot_q;
              link_ok_q <= 1'b0;
              link_want_q <= (ptr_page_q + 3'd1) != page_last;
            end else begin
              ptr_ok_q <= 1'b0;
            end
          end
        end
        if (take_link) begin
          ptr_slot_q <= link_slot_q;
          ptr_ok_q <= 1'b1;
          link_ok_q <= 1'b0;
          link_want_q <= ptr_page_q != page_last;
        end
      end else if (link_valid_i) begin
        link_ok_q <= 1'b0;
      end
    end
  end

  assign reading_bank_o = sending ? bank_onehot(ptr_slot_q[5:4]) : 3'b000;

endmodule
