module chan_fifo_miter (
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
    assert (gold_o == gate_o);
  end

endmodule
