module wsq_chan_fifo (
  input  logic         core_clk,
  input  logic         core_clear,
  input  logic         wr_en_i,
  input  logic [255:0] wr_data_i,
  input  logic [15:0]  wr_meta_i,
  output logic         credit_o,
  output logic         active_o,
  input  logic         chan_clk,
  input  logic         chan_clear,
  output logic         chan_valid_o,
  input  logic         chan_ready_i,
  output logic [63:0]  chan_data_o,
  output logic [15:0]  chan_tag_o,
  input  logic         scan_en_i
);

  logic [255:0] word_data [4];
  logic [15:0]  word_meta [4];
  logic [3:0]   word_clk;

  logic         core_live_q;
  logic         chan_live_core;
  logic         active_q;
  logic         write;
  logic [2:0]   wr_bin_q;
  logic [2:0]   wr_bin_next;
  logic [2:0]   wr_gray_q;
  logic [2:0]   rd_gray_core;
  logic [2:0]   rd_gray_seen_q;
  logic         credit_q;

  logic         chan_live_q;
  logic         core_live_chan;
  logic         chan_active_q;
  logic [2:0]   wr_gray_chan;
  logic [2:0]   rd_bin_q;
  logic [2:0]   rd_bin_next;
  logic [2:0]   rd_gray_q;
  logic [1:0]   beat_q;
  logic         empty;
  logic         load;
  logic [255:0] read_data;
  logic [15:0]  read_meta;
  logic         out_valid_q;
  logic [63:0]  out_data_q;
  logic [15:0]  out_tag_q;
  logic         out_clk;

  // core side: writes and the write pointer
  assign write = wr_en_i & active_q;
  assign wr_bin_next = wr_bin_q + 3'd1;

  always_ff @(posedge core_clk) begin
    if (core_clear) begin
      wr_bin_q <= '0;
      wr_gray_q <= '0;
    end else if (write) begin
      wr_bin_q <= wr_bin_next;
      wr_gray_q <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_word
    wsq_clk_gate u_gate (
      .clk_i     (core_clk),
      .en_i      (write & (wr_bin_q[1:0] == 2'(i))),
      .test_en_i (scan_en_i),
      .gclk_o    (word_clk[i])
    );

    logic [255:0] data_q;
    logic [15:0]  meta_q;

    always_ff @(posedge word_clk[i]) begin
      data_q <= wr_data_i;
      meta_q <= wr_meta_i;
    end

    assign word_data[i] = data_q;
    assign word_meta[i] = meta_q;
  end

  // core side: clear handshake and credits
  always_ff @(posedge core_clk) begin
    core_live_q <= ~core_clear;
  end

  wsq_sync_bit u_chan_live_sync (
    .clk_i (core_clk),
    .d_i   (chan_live_q),
    .q_o   (chan_live_core)
  );

  for (genvar i = 0; i < 3; i++) begin : g_rd_gray_sync
    wsq_sync_bit u_sync (
      .clk_i (core_clk),
      .d_i   (rd_gray_q[i]),
      .q_o   (rd_gray_core[i])
    );
  end

  // rd_gray_seen_q tracks the synchronised pointer through a clear, so that a pointer
  // cleared on the chan side never returns a credit
  always_ff @(posedge core_clk) begin
    rd_gray_seen_q <= rd_gray_core;
  end

  always_ff @(posedge core_clk) begin
    if (core_clear) begin
      active_q <= 1'b0;
      credit_q <= 1'b0;
    end else begin
      active_q <= chan_live_core;
      credit_q <= active_q & (rd_gray_core != rd_gray_seen_q);
    end
  end

  assign active_o = active_q & ~core_clear;
  assign credit_o = credit_q & ~core_clear;

  // chan side: clear handshake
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
      chan_active_q <= 1'b0;
    end else begin
      chan_active_q <= core_live_chan;
    end
  end

  for (genvar i = 0; i < 3; i++) begin : g_wr_gray_sync
    wsq_sync_bit u_sync (
      .clk_i (chan_clk),
      .d_i   (wr_gray_q[i]),
      .q_o   (wr_gray_chan[i])
    );
  end

  // chan side: four beats a word, low beat first
  assign empty = (rd_gray_q == wr_gray_chan);
  assign load = chan_active_q & ~empty & (~out_valid_q | chan_ready_i);
  assign rd_bin_next = rd_bin_q + 3'd1;

  always_ff @(posedge chan_clk) begin
    if (chan_clear) begin
      rd_bin_q <= '0;
      rd_gray_q <= '0;
      beat_q <= '0;
      out_valid_q <= 1'b0;
    end else if (load) begin
      beat_q <= beat_q + 2'd1;
      out_valid_q <= 1'b1;
      if (beat_q == 2'd3) begin
        rd_bin_q <= rd_bin_next;
        rd_gray_q <= rd_bin_next ^ (rd_bin_next >> 1);
      end
    end else if (chan_ready_i) begin
      out_valid_q <= 1'b0;
    end
  end

  // output register
  assign read_data = word_data[rd_bin_q[1:0]];
  assign read_meta = word_meta[rd_bin_q[1:0]];

  wsq_clk_gate u_out_gate (
    .clk_i     (chan_clk),
    .en_i      (load),
    .test_en_i (scan_en_i),
    .gclk_o    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data_q <= read_data[64*beat_q +: 64];
    out_tag_q <= {read_meta[15], read_meta[14] & (beat_q == 2'd3), read_meta[13] & (beat_q == 2'd0), read_meta[12:0]};
  end

  assign chan_valid_o = out_valid_q & ~chan_clear;
  assign chan_data_o = out_data_q;
  assign chan_tag_o = out_tag_q;

endmodule
