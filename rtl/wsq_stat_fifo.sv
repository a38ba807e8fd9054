module wsq_stat_fifo (
  input  logic        chan_clk,
  input  logic        chan_clear,
  input  logic        stat_valid_i,
  output logic        stat_ready_o,
  input  logic [15:0] stat_data_i,
  input  logic        core_clk,
  input  logic        core_clear,
  output logic        rd_valid_o,
  output logic [15:0] rd_data_o,
  input  logic        rd_pop_i,
  input  logic        scan_en_i
);

  logic [15:0] word [4];
  logic [3:0]  word_clk;

  logic        chan_live_q;
  logic        core_live_chan;
  logic        stat_ready_q;
  logic        write;
  logic [2:0]  wr_bin_q;
  logic [2:0]  wr_bin_next;
  logic [2:0]  wr_gray_q;
  logic [2:0]  rd_gray_chan;
  logic [2:0]  rd_bin_chan;
  logic        full_next;

  logic        core_live_q;
  logic        chan_live_core;
  logic        active_q;
  logic [2:0]  wr_gray_core;
  logic [2:0]  rd_bin_q;
  logic [2:0]  rd_bin_next;
  logic [2:0]  rd_gray_q;
  logic        pop;

  // chan side: port writes straight into the entries
  assign stat_ready_o = stat_ready_q & ~chan_clear;
  assign write = stat_valid_i & stat_ready_o;
  assign wr_bin_next = wr_bin_q + {2'd0, write};

  always_ff @(posedge chan_clk) begin
    if (chan_clear) begin
      wr_bin_q <= '0;
      wr_gray_q <= '0;
    end else begin
      wr_bin_q <= wr_bin_next;
      wr_gray_q <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_word
    wsq_clk_gate u_gate (
      .clk_i     (chan_clk),
      .en_i      (write & (wr_bin_q[1:0] == 2'(i))),
      .test_en_i (scan_en_i),
      .gclk_o    (word_clk[i])
    );

    logic [15:0] data_q;

    always_ff @(posedge word_clk[i]) begin
      data_q <= stat_data_i;
    end

    assign word[i] = data_q;
  end

  // chan side: full from the synchronised read pointer
  for (genvar i = 0; i < 3; i++) begin : g_rd_gray_sync
    wsq_sync_bit u_sync (
      .clk_i (chan_clk),
      .d_i   (rd_gray_q[i]),
      .q_o   (rd_gray_chan[i])
    );
  end

  assign rd_bin_chan = {rd_gray_chan[2], rd_gray_chan[2] ^ rd_gray_chan[1], rd_gray_chan[2] ^ rd_gray_chan[1] ^ rd_gray_chan[0]};
  assign full_next = (wr_bin_next[2] != rd_bin_chan[2]) & (wr_bin_next[1:0] == rd_bin_chan[1:0]);

  // chan side: clear handshake and ready
  always_ff @(posedge chan_clk) begin
    chan_live_q <= ~chan_clear;
  end

  wsq_sync_bit u_core_live_sync (
    .clk_i (chan_clk),
    .d_i   (core_live_q),
    .q_o   (core_live_chan)
  );

  always_ff @(posedge chan_clk) begin
    if (chan_clear) begin
      stat_ready_q <= 1'b0;
    end else begin
      stat_ready_q <= core_live_chan & ~full_next;
    end
  end

  // core side: clear handshake
  always_ff @(posedge core_clk) begin
    core_live_q <= ~core_clear;
  end

  wsq_sync_bit u_chan_live_sync (
    .clk_i (core_clk),
    .d_i   (chan_live_q),
    .q_o   (chan_live_core)
  );

  always_ff @(posedge core_clk) begin
    if (core_clear) begin
      active_q <= 1'b0;
    end else begin
      active_q <= chan_live_core;
    end
  end

  // core side: read port
  for (genvar i = 0; i < 3; i++) begin : g_wr_gray_sync
    wsq_sync_bit u_sync (
      .clk_i (core_clk),
      .d_i   (wr_gray_q[i]),
      .q_o   (wr_gray_core[i])
    );
  end

  assign rd_valid_o = active_q & ~core_clear & (rd_gray_q != wr_gray_core);
  assign rd_data_o = word[rd_bin_q[1:0]];
  assign pop = rd_pop_i & rd_valid_o;
  assign rd_bin_next = rd_bin_q + 3'd1;

  always_ff @(posedge core_clk) begin
    if (core_clear) begin
      rd_bin_q <= '0;
      rd_gray_q <= '0;
    end else if (pop) begin
      rd_bin_q <= rd_bin_next;
      rd_gray_q <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

endmodule
