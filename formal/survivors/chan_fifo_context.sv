module chan_fifo_context (
  input  logic         core_clk,
  input  logic         chan_clk,
  input  logic         rst_core_n,
  input  logic         rst_chan_n,
  input  logic         scan_en_i,
  input  logic         wr_en_i,
  input  logic [255:0] wr_data_i,
  input  logic [15:0]  wr_meta_i,
  input  logic         chan_ready_i,
  output logic [82:0]  fifo_o
);

  logic rst_core;
  logic rst_chan_core;
  logic rst_chan;
  logic rst_core_chan;
  logic credit;
  logic active;
  logic chan_valid;
  logic [63:0] chan_data;
  logic [15:0] chan_tag;

  // reset synchronizers as in the top
  wsq_rst_sync u_rst_core (
    .clk_i  (core_clk),
    .rst_ni (rst_core_n),
    .rst_o  (rst_core)
  );

  wsq_rst_sync u_rst_chan_core (
    .clk_i  (core_clk),
    .rst_ni (rst_chan_n),
    .rst_o  (rst_chan_core)
  );

  wsq_rst_sync u_rst_chan (
    .clk_i  (chan_clk),
    .rst_ni (rst_chan_n),
    .rst_o  (rst_chan)
  );

  wsq_rst_sync u_rst_core_chan (
    .clk_i  (chan_clk),
    .rst_ni (rst_core_n),
    .rst_o  (rst_core_chan)
  );

  wsq_chan_fifo u_chan_fifo (
    .core_clk     (core_clk),
    .core_clear   (rst_core | rst_chan_core),
    .wr_en_i      (wr_en_i),
    .wr_data_i    (wr_data_i),
    .wr_meta_i    (wr_meta_i),
    .credit_o     (credit),
    .active_o     (active),
    .chan_clk     (chan_clk),
    .chan_clear   (rst_chan | rst_core_chan),
    .chan_valid_o (chan_valid),
    .chan_ready_i (chan_ready_i),
    .chan_data_o  (chan_data),
    .chan_tag_o   (chan_tag),
    .scan_en_i    (scan_en_i)
  );

  assign fifo_o = {credit, active, chan_valid, chan_data, chan_tag};

endmodule
