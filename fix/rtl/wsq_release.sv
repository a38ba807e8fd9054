module wsq_release
  import wsq_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic [NUM_CHANNELS-1:0]       stat_valid_i,
  input  logic [NUM_CHANNELS*16-1:0]    stat_data_i,
  output logic [NUM_CHANNELS-1:0]       stat_pop_o,
  input  logic [3:0]                    pages_per_group_i,
  input  logic [NUM_DIES-1:0]           await_i,
  input  logic [NUM_DIES*2-1:0]         pass_i,
  input  logic [NUM_DIES*8-1:0]         group_i,
  input  logic [NUM_DIES-1:0]           delivery_i,
  input  logic [NUM_DIES*SLOT_WIDTH-1:0] head_slot_i,
  output logic [NUM_DIES-1:0]           done_o,
  output logic [NUM_DIES-1:0]           fail_o,
  output logic                          desc_req_o,
  output logic [SLOT_WIDTH-1:0]         desc_addr_o,
  input  logic                          desc_ack_i,
  input  logic                          desc_valid_i,
  input  logic [SLOT_WIDTH-1:0]         desc_next_i,
  output logic                          free_o,
  output logic [SLOT_WIDTH-1:0]         free_slot_o,
  output logic                          unmatched_o
);

  typedef enum logic [2:0] {
    IDLE,
    FETCH,
    CHECK,
    WALK,
    WAIT
  } state_t;

  state_t                state_q;
  logic [1:0]            turn_q;
  logic [1:0]            chan_q;
  logic [15:0]           status_q;
  logic [4:0]            die_q;
  logic                  die_ok_q;
  logic [1:0]            sig_pass_q;
  logic [3:0]            sig_group_q;
  logic                  sig_delivery_q;
  logic [SLOT_WIDTH-1:0] sig_head_q;
  logic [SLOT_WIDTH-1:0] walk_slot_q;
  logic [2:0]            walk_left_q;

  logic [1:0]            pick;
  logic                  pick_ok;
  logic [4:0]            die;
  logic [1:0]            die_pass;
  logic [3:0]            die_group;
  logic                  die_delivery;
  logic [SLOT_WIDTH-1:0] die_head;
  logic                  die_await;
  logic                  match;

  // next channel with a status word, round robin from turn_q
  always_comb begin
    pick = turn_q;
    pick_ok = 1'b0;
    for (int k = NUM_CHANNELS - 1; k >= 0; k--) begin
      if (stat_valid_i[2'(turn_q + 2'(k))]) begin
        pick = 2'(turn_q + 2'(k));
        pick_ok = 1'b1;
      end
    end
  end

  assign die = 5'(chan_q * DIES_PER_CHANNEL) + {2'b00, status_q[2:0]};

  // outstanding pass of the named die
  always_comb begin
    die_pass = '0;
    die_group = '0;
    die_delivery = 1'b0;
    die_head = '0;
    die_await = 1'b0;
    for (int d = 0; d < NUM_DIES; d++) begin
      if (die == 5'(d)) begin
        die_pass = pass_i[2*d +: 2];
        die_group = group_i[8*d +: 4];
        die_delivery = delivery_i[d];
        die_head = head_slot_i[SLOT_WIDTH*d +: SLOT_WIDTH];
      end
      if (die_q == 5'(d)) begin
        die_await = await_i[d];
      end
    end
  end

  assign match = die_ok_q
               & die_await
               & (sig_pass_q == status_q[4:3])
               & (sig_group_q == status_q[11:8])
               & (sig_delivery_q == status_q[12]);

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= IDLE;
      turn_q <= '0;
      chan_q <= '0;
      status_q <= '0;
      die_q <= '0;
      die_ok_q <= 1'b0;
      sig_pass_q <= '0;
      sig_group_q <= '0;
      sig_delivery_q <= 1'b0;
      sig_head_q <= '0;
      walk_slot_q <= '0;
      walk_left_q <= '0;
    end else begin
      case (state_q)
        IDLE: begin
          if (pick_ok) begin
            chan_q <= pick;
            turn_q <= pick + 2'd1;
            status_q <= stat_data_i[16*pick +: 16];
            state_q <= FETCH;
          end
        end
        FETCH: begin
          die_q <= die;
          die_ok_q <= status_q[2:0] < 3'(DIES_PER_CHANNEL);
          sig_pass_q <= die_pass;
          sig_group_q <= die_group;
          sig_delivery_q <= die_delivery;
          sig_head_q <= die_head;
          state_q <= CHECK;
        end
        CHECK: begin
          if (match & ~status_q[13] & (status_q[4:3] == PASS_FINE)) begin
            walk_slot_q <= sig_head_q;
            walk_left_q <= 3'(pages_per_group_i - 4'd1);
            state_q <= WALK;
          end else begin
            state_q <= IDLE;
          end
        end
        WALK: begin
          if (walk_left_q == 3'd0) begin
            state_q <= IDLE;
          end else if (desc_ack_i) begin
            state_q <= WAIT;
          end
        end
        WAIT: begin
          if (desc_valid_i) begin
            walk_slot_q <= desc_next_i;
            walk_left_q <= walk_left_q - 3'd1;
            state_q <= WALK;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // the engine takes the result in the cycle in which await_i is sampled, so a channel reset
  // in the same cycle cannot move it away from the pass that was matched
  always_comb begin
    done_o = '0;
    fail_o = '0;
    for (int d = 0; d < NUM_DIES; d++) begin
      done_o[d] = (state_q == CHECK) & (die_q == 5'(d)) & match & ~status_q[13];
      fail_o[d] = (state_q == CHECK) & (die_q == 5'(d)) & match & status_q[13];
    end
  end

  always_comb begin
    stat_pop_o = '0;
    if ((state_q == IDLE) & pick_ok) begin
      stat_pop_o[pick] = 1'b1;
    end
  end

  // a slot's link is read before the slot is returned, because a returned slot can be
  // allocated and its descriptor written in the next cycle
  assign desc_req_o = (state_q == WALK) & (walk_left_q != 3'd0);
  assign desc_addr_o = walk_slot_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      free_o <= 1'b0;
      unmatched_o <= 1'b0;
    end else begin
      free_o <= ((state_q == WALK) & (walk_left_q == 3'd0)) | ((state_q == WAIT) & desc_valid_i);
      unmatched_o <= (state_q == CHECK) & ~match;
    end
  end

  always_ff @(posedge clk) begin
    free_slot_o <= walk_slot_q;
  end

endmodule
