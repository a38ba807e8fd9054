module wsq_die_engine
  import wsq_pkg::*;
#(
  parameter int DIE = 0
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  chan_rst,
  input  logic                  scan_en_i,
  input  logic [3:0]            pages_per_group_i,
  input  logic [3:0]            strings_i,
  input  logic [10:0]           wordlines_i,
  input  logic                  grant_i,
  output logic                  load_o,
  output logic                  load_new_o,
  output logic                  load_valid_o,
  output logic [2:0]            load_bank_o,
  output logic [ADDR_WIDTH-1:0] load_addr_o,
  output logic [META_WIDTH-1:0] load_meta_o,
  input  logic                  filled_i,
  input  logic                  filled_first_i,
  input  logic                  filled_last_i,
  input  logic [SLOT_WIDTH-1:0] filled_slot_i,
  output logic                  link_req_o,
  output logic [SLOT_WIDTH-1:0] link_slot_o,
  input  logic                  link_ack_i,
  input  logic                  link_valid_i,
  input  logic [SLOT_WIDTH-1:0] link_next_i,
  output logic                  await_o,
  output logic [1:0]            pass_o,
  output logic [7:0]            group_o,
  output logic                  delivery_o,
  output logic [SLOT_WIDTH-1:0] head_slot_o,
  input  logic                  done_i,
  input  logic                  fail_i,
  input  logic                  resume_i,
  input  logic                  flush_i,
  output logic                  halted_o,
  output logic [2:0]            reading_bank_o
);

  typedef enum logic [2:0] {
    IDLE,
    ARM,
    SEND,
    AWAIT,
    HALT,
    RESTART
  } state_t;

  localparam logic [2:0] DIE_IN_CHANNEL = 3'(DIE % DIES_PER_CHANNEL);

  logic                  engine_clk;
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

  // current pass
  logic [1:0]            pass_q;
  logic [7:0]            group_q;
  logic                  sent_q;

  // word pointer
  logic [SLOT_WIDTH-1:0] ptr_slot_q;
  logic [2:0]            ptr_page_q;
  logic [WORD_WIDTH-1:0] ptr_word_q;
  logic                  ptr_ok_q;
  logic                  ptr_more_q;
  logic                  first_load_q;
  logic                  pending_q;

  // next page link
  logic                  link_want_q;
  logic                  link_wait_q;
  logic                  link_ok_q;
  logic [SLOT_WIDTH-1:0] link_slot_q;

  logic [2:0]            page_last;
  logic [2:0]            string_last;
  logic [10:0]           wordline_last;
  logic                  coarse_now;
  logic [3:0]            offset;
  logic [7:0]            resident;
  logic                  pass_ready;
  logic                  start;
  logic                  load;
  logic                  advance;
  logic                  last_word;
  logic                  page_end;
  logic                  take_link;
  logic                  done;
  logic                  fail;
  logic                  restart;

  assign page_last = 3'(pages_per_group_i - 4'd1);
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
  assign done = (state_q == AWAIT) & done_i;
  assign fail = (state_q == AWAIT) & fail_i & ~done_i;
  assign restart = chan_rst & ((state_q == ARM) | (state_q == SEND) | ((state_q == AWAIT) & ~done_i & ~fail_i));
  assign start = (state_q == IDLE) & pass_ready & ~chan_rst;

  always_comb begin
    state_next = state_q;
    case (state_q)
      IDLE: begin
        if (start) begin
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
        if (flush_i) begin
          state_next = IDLE;
        end else if (resume_i) begin
          state_next = ARM;
        end
      end
      RESTART: begin
        if (~chan_rst & ~link_wait_q) begin
          state_next = ARM;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
    if (restart) begin
      state_next = RESTART;
    end
  end

  // request loads, in the masked cycle after a grant or into an empty request register
  assign load = (state_q == SEND) & ~restart & (grant_i | (~pending_q & ptr_ok_q & ptr_more_q));
  assign advance = load & ptr_ok_q & ptr_more_q;
  assign last_word = ptr_word_q == 7'd127;
  assign page_end = last_word & (ptr_page_q == page_last);
  assign take_link = (state_q == SEND) & ~restart & ~ptr_ok_q & link_ok_q;

  assign load_o = load | (state_q == RESTART) | restart;
  assign load_new_o = first_load_q;
  assign load_valid_o = advance;
  assign load_bank_o = bank_onehot(ptr_slot_q[5:4]);
  assign load_addr_o = {ptr_slot_q[3:0], ptr_word_q};
  assign load_meta_o = {last_word, ptr_word_q == 7'd0, delivery_q, group_q[3:0], ptr_page_q, pass_q, DIE_IN_CHANNEL};

  assign link_req_o = link_want_q & (state_q == SEND);
  assign link_slot_o = ptr_slot_q;

  // every register below changes only in a cycle that raises enable
  assign enable = rst
                | (state_q == ARM)
                | (state_q == SEND)
                | (state_q == RESTART)
                | start
                | restart
                | done
                | fail
                | ((state_q == HALT) & (flush_i | resume_i))
                | filled_i
                | link_valid_i;

  wsq_clk_gate u_gate (
    .clk_i     (clk),
    .en_i      (enable),
    .test_en_i (scan_en_i),
    .gclk_o    (engine_clk)
  );

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      state_q <= IDLE;
    end else begin
      state_q <= state_next;
    end
  end

  // program order
  always_ff @(posedge engine_clk) begin
    if (rst | ((state_q == HALT) & flush_i)) begin
      wordline_q <= '0;
      string_q <= '0;
      step_q <= PASS_COARSE;
      tail_q <= 1'b0;
      head_q <= '0;
      filled_q <= '0;
      delivery_q <= 1'b0;
    end else begin
      if (filled_i & filled_last_i) begin
        filled_q <= filled_q + 8'd1;
      end
      if (((state_q == HALT) & resume_i) | ((state_q == RESTART) & ~chan_rst & ~link_wait_q & sent_q)) begin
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
  always_ff @(posedge engine_clk) begin
    if (filled_i & filled_first_i) begin
      ring_q[filled_q[3:0]] <= filled_slot_i;
    end
  end

  // pass being sent
  always_ff @(posedge engine_clk) begin
    if (rst) begin
      pass_q <= PASS_COARSE;
      group_q <= '0;
      sent_q <= 1'b0;
    end else begin
      if (start) begin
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

  // word pointer and link to the next page
  always_ff @(posedge engine_clk) begin
    if (rst) begin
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
      if (link_valid_i) begin
        link_wait_q <= 1'b0;
        link_slot_q <= link_next_i;
      end
      if (link_ack_i & link_req_o) begin
        link_want_q <= 1'b0;
        link_wait_q <= 1'b1;
      end

      if (state_q == ARM) begin
        ptr_slot_q <= ring_q[group_q[3:0]];
        ptr_page_q <= '0;
        ptr_word_q <= '0;
        ptr_ok_q <= 1'b1;
        ptr_more_q <= 1'b1;
        first_load_q <= 1'b1;
        link_want_q <= 1'b1;
        link_ok_q <= 1'b0;
      end else if (restart | (state_q == RESTART)) begin
        ptr_ok_q <= 1'b0;
        ptr_more_q <= 1'b0;
        pending_q <= 1'b0;
        link_want_q <= 1'b0;
        link_ok_q <= 1'b0;
      end else if (state_q == SEND) begin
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

  assign await_o = state_q == AWAIT;
  assign pass_o = pass_q;
  assign group_o = group_q;
  assign delivery_o = delivery_q;
  assign head_slot_o = ring_q[group_q[3:0]];
  assign halted_o = state_q == HALT;
  assign reading_bank_o = (state_q == SEND) ? bank_onehot(ptr_slot_q[5:4]) : 3'b000;

endmodule
