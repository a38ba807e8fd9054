module chan_fifo_valid_miter (
  input         core_clk,
  input         chan_clk,
  input         rst_core_n,
  input         rst_chan_n,
  input         scan_en_i,
  input         wr_en_i,
  input [255:0] wr_data_i,
  input [15:0]  wr_meta_i,
  input         chan_ready_i
);

  wire [82:0] gold_o;
  wire [82:0] gate_o;

  gold u_gold (
    .core_clk (core_clk), .chan_clk (chan_clk), .rst_core_n (rst_core_n), .rst_chan_n (rst_chan_n),
    .scan_en_i (scan_en_i), .wr_en_i (wr_en_i), .wr_data_i (wr_data_i), .wr_meta_i (wr_meta_i),
    .chan_ready_i (chan_ready_i), .fifo_o (gold_o)
  );

  gate u_gate (
    .core_clk (core_clk), .chan_clk (chan_clk), .rst_core_n (rst_core_n), .rst_chan_n (rst_chan_n),
    .scan_en_i (scan_en_i), .wr_en_i (wr_en_i), .wr_data_i (wr_data_i), .wr_meta_i (wr_meta_i),
    .chan_ready_i (chan_ready_i), .fifo_o (gate_o)
  );

  // reset first: both resets low while each clock rises three times
  reg [3:0] step = 4'd0;

  always @($global_clock) begin
    if (step != 4'd15) begin
      step <= step + 4'd1;
    end
  end

  always @* begin
    if (step < 4'd6) begin
      assume (!rst_core_n && !rst_chan_n);
      assume (core_clk == step[0]);
      assume (chan_clk == step[0]);
    end
    assert (gold_o[82:80] == gate_o[82:80]);
    if (gold_o[80]) begin
      assert (gold_o[79:0] == gate_o[79:0]);
    end
  end

  // The write port is driven from registers of reload on core_clk, so it changes only as core_clk
  // rises. Pass select grants at most four words more than the FIFO has returned credits for,
  // counted from the time the FIFO is active, and reload writes only granted words. The limit is
  // asked for only while the FIFO is active, which allows more than pass select does.
  reg         core_clk_q = 1'b0;
  reg [272:0] write_q = 273'd0;
  reg         active_q = 1'b0;
  reg         credit_q = 1'b0;
  reg signed [4:0] outstanding = 5'sd0;
  wire        core_rise = core_clk && !core_clk_q;
  wire        gold_active = gold_o[81];
  wire        gold_credit = gold_o[82];

  // an edge takes the values of the step before it
  always @($global_clock) begin
    core_clk_q <= core_clk;
    write_q <= {wr_en_i, wr_data_i, wr_meta_i};
    active_q <= gold_active;
    credit_q <= gold_credit;
    if (core_rise) begin
      if (!active_q) begin
        outstanding <= 5'sd0;
      end else begin
        outstanding <= outstanding + (write_q[272] ? 5'sd1 : 5'sd0) - (credit_q ? 5'sd1 : 5'sd0);
      end
    end
  end

  // The interface holds every reset low for at least 40 ns with the clocks running, which is
  // over 40 core_clk and 16 chan_clk cycles. The wrapper asks for four rising edges of each.
  reg         chan_clk_q = 1'b0;
  reg         rst_core_q = 1'b0;
  reg         rst_chan_q = 1'b0;
  reg [2:0]   core_low_core = 3'd0;
  reg [2:0]   core_low_chan = 3'd0;
  reg [2:0]   chan_low_core = 3'd0;
  reg [2:0]   chan_low_chan = 3'd0;
  wire        chan_rise = chan_clk && !chan_clk_q;

  always @($global_clock) begin
    chan_clk_q <= chan_clk;
    rst_core_q <= rst_core_n;
    rst_chan_q <= rst_chan_n;
    if (rst_core_n) begin
      core_low_core <= 3'd0;
      core_low_chan <= 3'd0;
    end else begin
      if (core_rise && core_low_core != 3'd4) core_low_core <= core_low_core + 3'd1;
      if (chan_rise && core_low_chan != 3'd4) core_low_chan <= core_low_chan + 3'd1;
    end
    if (rst_chan_n) begin
      chan_low_core <= 3'd0;
      chan_low_chan <= 3'd0;
    end else begin
      if (core_rise && chan_low_core != 3'd4) chan_low_core <= chan_low_core + 3'd1;
      if (chan_rise && chan_low_chan != 3'd4) chan_low_chan <= chan_low_chan + 3'd1;
    end
  end

  always @* begin
    if (!rst_core_q && rst_core_n) begin
      assume (core_low_core == 3'd4 && core_low_chan == 3'd4);
    end
    if (!rst_chan_q && rst_chan_n) begin
      assume (chan_low_core == 3'd4 && chan_low_chan == 3'd4);
    end
  end

  // func mode only: in shift the words are scan flops on the chains
  always @* begin
    assume (!scan_en_i);
    if (!core_rise) begin
      assume ({wr_en_i, wr_data_i, wr_meta_i} == write_q);
    end
    if (wr_en_i && gold_active) begin
      assume (outstanding < 5'sd4);
    end
  end

endmodule
