module wsq_reg_if
  import wsq_pkg::*;
(
  input  logic                    reg_clk,
  input  logic                    reg_rst,
  input  logic                    core_clk,
  input  logic                    core_rst,
  input  logic                    core_reg_rst,
  input  logic                    scan_en_i,
  input  logic                    reg_req_i,
  output logic                    reg_ack_o,
  input  logic                    reg_write_i,
  input  logic [15:0]             reg_addr_i,
  input  logic [31:0]             reg_wdata_i,
  output logic [31:0]             reg_rdata_o,
  output logic [3:0]              strings_o,
  output logic [10:0]             wordlines_o,
  output logic [4:0]              window_o,
  output logic [3:0]              pages_per_group_o,
  output logic [5:0]              reserve_o,
  output logic                    inject_arm_o,
  output logic [8:0]              inject_a_o,
  output logic [8:0]              inject_b_o,
  output logic                    inject_flip_a_o,
  output logic                    inject_flip_b_o,
  input  logic                    inject_done_i,
  output logic                    resume_o,
  output logic                    flush_o,
  output logic [4:0]              command_die_o,
  output logic [NUM_CHANNELS-1:0] hold_o,
  input  logic [NUM_CHANNELS-1:0] drained_i,
  input  logic                    any_holding_i,
  input  logic [5:0]              free_count_i,
  input  logic [3:0]              holding_count_i,
  input  logic [NUM_DIES*6-1:0]   held_i,
  input  logic [NUM_DIES-1:0]     halted_i,
  input  logic [NUM_DIES*2-1:0]   pass_i,
  input  logic [NUM_DIES*8-1:0]   group_i,
  input  logic                    fill_busy_i,
  input  logic [4:0]              fill_die_i,
  input  logic                    lost_i,
  input  logic                    tag_error_i,
  input  logic                    unmatched_i,
  input  logic                    corrected_i,
  input  logic                    uncorrectable_i
);

  typedef enum logic [2:0] {
    IDLE,
    ACCESS,
    CHECK,
    COMMIT,
    ACK
  } state_t;

  // handshake
  logic                  reg_request_q;
  logic                  reg_write_q;
  logic [15:0]           reg_addr_q;
  logic [31:0]           reg_wdata_q;
  logic                  request_start;
  logic                  request_clk;
  logic                  request_core;
  logic                  ack_reg;
  logic                  ack_q;
  logic                  reg_ack_q;
  logic                  rdata_clk;
  state_t                state_q;
  logic                  write_q;
  logic [15:0]           addr_q;
  logic [31:0]           wdata_q;
  logic [31:0]           rdata_q;
  logic [31:0]           read_value;
  logic [7:0]            revision;

  // configuration
  logic [2:0]            bits_q;
  logic [1:0]            planes_q;
  logic [3:0]            strings_q;
  logic [10:0]           wordlines_q;
  logic [4:0]            window_q;
  logic [3:0]            pages_per_group_q;
  logic [5:0]            reserve_q;
  logic [2:0]            new_bits_q;
  logic [1:0]            new_planes_q;
  logic [3:0]            new_strings_q;
  logic [10:0]           new_wordlines_q;
  logic [4:0]            new_window_q;
  logic [3:0]            new_pages_q;
  logic [6:0]            new_reserve_q;
  logic [7:0]            new_span_q;
  logic                  new_fields_ok_q;
  logic [3:0]            new_pages;
  logic                  new_fields_ok;
  logic                  config_ok;
  logic                  config_write;
  logic                  config_clk;
  logic                  config_enable;

  // error injection
  logic [20:0]           inject_q;

  // channel hold
  logic [NUM_CHANNELS-1:0] hold_q;
  logic                  hold_write;

  // status and counters
  logic [5:0]            status_q;
  logic [15:0]           lost_q;
  logic [15:0]           corrected_q;
  logic [15:0]           uncorrectable_q;
  logic [15:0]           unmatched_q;
  logic [15:0]           tag_errors_q;
  logic                  count_clk;
  logic                  count_enable;
  logic [5:0]            status_set;
  logic                  config_refused;
  logic                  command_refused;
  logic                  status_write;

  // die commands
  logic                  command;
  logic [4:0]            command_die;
  logic [1:0]            command_op;
  logic                  command_halted;
  logic                  command_ok;

  logic [4:0]            state_die;

  // reg_clk side
  wsq_sync_bit u_sync_ack (
    .clk_i (reg_clk),
    .d_i   (ack_q),
    .q_o   (ack_reg)
  );

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      reg_request_q <= 1'b0;
      reg_ack_q <= 1'b0;
    end else begin
      reg_request_q <= reg_req_i;
      reg_ack_q <= ack_reg;
    end
  end

  // direction, address and data are taken at the first edge of a request and held until the
  // next one, so the core can read them once it sees the synchronized request
  assign request_start = reg_req_i & ~reg_request_q;

  wsq_clk_gate u_gate_request (
    .clk_i     (reg_clk),
    .en_i      (reg_rst | request_start),
    .test_en_i (scan_en_i),
    .gclk_o    (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (reg_rst) begin
      reg_write_q <= 1'b0;
      reg_addr_q <= '0;
      reg_wdata_q <= '0;
    end else begin
      reg_write_q <= reg_write_i;
      reg_addr_q <= reg_addr_i;
      reg_wdata_q <= reg_wdata_i;
    end
  end

  // read data follows the core side until the acknowledge rises and then holds. The core
  // side keeps it stable from before ack_q rises until the request drops.
  wsq_clk_gate u_gate_rdata (
    .clk_i     (reg_clk),
    .en_i      (reg_rst | ~reg_ack_q),
    .test_en_i (scan_en_i),
    .gclk_o    (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (reg_rst) begin
      reg_rdata_o <= '0;
    end else begin
      reg_rdata_o <= rdata_q;
    end
  end

  assign reg_ack_o = reg_ack_q;

  // core_clk side
  wsq_sync_bit u_sync_req (
    .clk_i (core_clk),
    .d_i   (reg_request_q),
    .q_o   (request_core)
  );

  always_ff @(posedge core_clk) begin
    if ((state_q == IDLE) & request_core & ~ack_q) begin
      write_q <= reg_write_q;
      addr_q <= reg_addr_q;
      wdata_q <= reg_wdata_q;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst | core_reg_rst) begin
      state_q <= IDLE;
      ack_q <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (request_core & ~ack_q) begin
            state_q <= ACCESS;
          end else if (~request_core) begin
            ack_q <= 1'b0;
          end
        end
        ACCESS: begin
          if (write_q & ((addr_q == REG_GEOMETRY) | (addr_q == REG_WINDOW))) begin
            state_q <= CHECK;
          end else begin
            state_q <= ACK;
          end
        end
        CHECK: begin
          state_q <= COMMIT;
        end
        COMMIT: begin
          state_q <= ACK;
        end
        ACK: begin
          ack_q <= 1'b1;
          state_q <= IDLE;
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // reads
  assign state_die = addr_q[6:2];

  // The identifier's revision byte comes from tie cells, so that a change in the metal layers can
  // set it; the upper bytes stay constants.
  wsq_rev_ties u_rev_ties (
    .rev_o (revision)
  );

  always_comb begin
    read_value = '0;
    case (addr_q)
      REG_ID: read_value = {ID_VALUE[31:8], revision};
      REG_GEOMETRY: read_value = {11'd0, wordlines_q, 1'b0, strings_q, planes_q, bits_q};
      REG_WINDOW: read_value = {27'd0, window_q};
      REG_STATUS: read_value = {26'd0, status_q};
      REG_LOST_PAGES: read_value = {16'd0, lost_q};
      REG_CORRECTED: read_value = {16'd0, corrected_q};
      REG_UNCORRECTABLE: read_value = {16'd0, uncorrectable_q};
      REG_UNMATCHED: read_value = {16'd0, unmatched_q};
      REG_TAG_ERRORS: read_value = {16'd0, tag_errors_q};
      REG_ERR_INJECT: read_value = {11'd0, inject_q};
      REG_HALTED: read_value = {8'd0, halted_i};
      REG_OCCUPANCY: read_value = {20'd0, holding_count_i, 2'd0, free_count_i};
      REG_CHAN_HOLD: read_value = {20'd0, drained_i, 4'd0, hold_q};
      default: begin
        if ((addr_q[15:7] == REG_DIE_STATE[15:7]) & (addr_q[1:0] == 2'd0)) begin
          for (int d = 0; d < NUM_DIES; d++) begin
            if (state_die == 5'(d)) begin
              read_value = {15'd0,
                            halted_i[d] ? group_i[8*d +: 8] : 8'd0,
                            halted_i[d] ? pass_i[2*d +: 2] : 2'd0,
                            halted_i[d],
                            held_i[6*d +: 6]};
            end
          end
        end
      end
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      rdata_q <= '0;
    end else if ((state_q == ACCESS) & ~write_q) begin
      rdata_q <= read_value;
    end
  end

  // geometry and window are checked together, in two cycles
  always_comb begin
    case ({new_bits_q == 3'd4, new_planes_q == 2'd2})
      2'b00: new_pages = 4'd3;
      2'b01: new_pages = 4'd6;
      2'b10: new_pages = 4'd4;
      default: new_pages = 4'd8;
    endcase
    new_fields_ok = ((new_bits_q == 3'd3) | (new_bits_q == 3'd4))
                  & ((new_planes_q == 2'd1) | (new_planes_q == 2'd2))
                  & (new_strings_q != 4'd0)
                  & (new_strings_q <= 4'd8)
                  & (new_wordlines_q != 11'd0)
                  & ({1'b0, new_strings_q} + 5'd1 <= new_window_q)
                  & (new_window_q <= 5'd16);
  end

  always_ff @(posedge core_clk) begin
    if (state_q == ACCESS) begin
      new_bits_q <= (addr_q == REG_GEOMETRY) ? wdata_q[2:0] : bits_q;
      new_planes_q <= (addr_q == REG_GEOMETRY) ? wdata_q[4:3] : planes_q;
      new_strings_q <= (addr_q == REG_GEOMETRY) ? wdata_q[8:5] : strings_q;
      new_wordlines_q <= (addr_q == REG_GEOMETRY) ? wdata_q[20:10] : wordlines_q;
      new_window_q <= (addr_q == REG_WINDOW) ? wdata_q[4:0] : window_q;
    end
    if (state_q == CHECK) begin
      new_pages_q <= new_pages;
      new_reserve_q <= 7'(({3'd0, new_strings_q} + 7'd1) * {3'd0, new_pages});
      new_span_q <= 8'({3'd0, new_window_q} * {4'd0, new_pages});
      new_fields_ok_q <= new_fields_ok;
    end
  end

  assign config_ok = new_fields_ok_q & (new_reserve_q <= 7'd48) & (new_span_q <= 8'd48) & ~any_holding_i;
  assign config_write = (state_q == COMMIT) & config_ok;
  assign config_refused = (state_q == COMMIT) & ~config_ok;

  // a channel hold write takes the direct path, like an error injection write, and is never refused
  assign hold_write = (state_q == ACCESS) & write_q & (addr_q == REG_CHAN_HOLD);

  assign config_enable = core_rst
                       | config_write
                       | inject_done_i
                       | ((state_q == ACCESS) & write_q & (addr_q == REG_ERR_INJECT))
                       | hold_write;

  wsq_clk_gate u_gate_config (
    .clk_i     (core_clk),
    .en_i      (config_enable),
    .test_en_i (scan_en_i),
    .gclk_o    (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (core_rst) begin
      bits_q <= RESET_BITS;
      planes_q <= RESET_PLANES;
      strings_q <= RESET_STRINGS;
      wordlines_q <= RESET_WORDLINES;
      window_q <= RESET_WINDOW;
      pages_per_group_q <= RESET_PAGES_PER_GROUP;
      reserve_q <= RESET_RESERVE;
      inject_q <= '0;
      hold_q <= '0;
    end else begin
      if (hold_write) begin
        hold_q <= wdata_q[NUM_CHANNELS-1:0];
      end
      if (config_write) begin
        bits_q <= new_bits_q;
        planes_q <= new_planes_q;
        strings_q <= new_strings_q;
        wordlines_q <= new_wordlines_q;
        window_q <= new_window_q;
        pages_per_group_q <= new_pages_q;
        reserve_q <= 6'(new_reserve_q);
      end
      if ((state_q == ACCESS) & write_q & (addr_q == REG_ERR_INJECT)) begin
        inject_q <= wdata_q[20:0];
      end else if (inject_done_i) begin
        inject_q[20] <= 1'b0;
      end
    end
  end

  assign strings_o = strings_q;
  assign wordlines_o = wordlines_q;
  assign window_o = window_q;
  assign pages_per_group_o = pages_per_group_q;
  assign reserve_o = reserve_q;
  assign inject_a_o = inject_q[8:0];
  assign inject_b_o = inject_q[17:9];
  assign inject_flip_a_o = inject_q[18];
  assign inject_flip_b_o = inject_q[19];
  assign inject_arm_o = inject_q[20];
  assign hold_o = hold_q;

  // die commands
  assign command = (state_q == ACCESS) & write_q & (addr_q == REG_DIE_CMD);
  assign command_die = wdata_q[4:0];
  assign command_op = wdata_q[9:8];
  always_comb begin
    command_halted = 1'b0;
    for (int d = 0; d < NUM_DIES; d++) begin
      if (command_die == 5'(d)) begin
        command_halted = halted_i[d];
      end
    end
  end

  assign command_ok = command_halted
                    & ((command_op == CMD_RESUME)
                      | ((command_op == CMD_FLUSH) & ~(fill_busy_i & (fill_die_i == command_die))));
  assign command_refused = command & ~command_ok;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      resume_o <= 1'b0;
      flush_o <= 1'b0;
      command_die_o <= '0;
    end else begin
      resume_o <= command & command_ok & (command_op == CMD_RESUME);
      flush_o <= command & command_ok & (command_op == CMD_FLUSH);
      command_die_o <= command_die;
    end
  end

  // status flags and counters
  assign status_write = (state_q == ACCESS) & write_q & (addr_q == REG_STATUS);

  always_comb begin
    status_set = '0;
    status_set[STATUS_CONFIG_REFUSED] = config_refused;
    status_set[STATUS_PAGE_LOST] = lost_i;
    status_set[STATUS_TAG_ERROR] = tag_error_i;
    status_set[STATUS_COMMAND_REFUSED] = command_refused;
    status_set[STATUS_UNMATCHED] = unmatched_i;
    status_set[STATUS_UNCORRECTABLE] = uncorrectable_i;
  end

  assign count_enable = core_rst | status_write | (|status_set) | corrected_i;

  wsq_clk_gate u_gate_count (
    .clk_i     (core_clk),
    .en_i      (count_enable),
    .test_en_i (scan_en_i),
    .gclk_o    (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (core_rst) begin
      status_q <= '0;
      lost_q <= '0;
      corrected_q <= '0;
      uncorrectable_q <= '0;
      unmatched_q <= '0;
      tag_errors_q <= '0;
    end else begin
      status_q <= (status_q & ~(wdata_q[5:0] & {6{status_write}})) | status_set;
      if (lost_i & (lost_q != 16'hFFFF)) begin
        lost_q <= lost_q + 16'd1;
      end
      if (corrected_i & (corrected_q != 16'hFFFF)) begin
        corrected_q <= corrected_q + 16'd1;
      end
      if (uncorrectable_i & (uncorrectable_q != 16'hFFFF)) begin
        uncorrectable_q <= uncorrectable_q + 16'd1;
      end
      if (unmatched_i & (unmatched_q != 16'hFFFF)) begin
        unmatched_q <= unmatched_q + 16'd1;
      end
      if (tag_error_i & (tag_errors_q != 16'hFFFF)) begin
        tag_errors_q <= tag_errors_q + 16'd1;
      end
    end
  end

endmodule
