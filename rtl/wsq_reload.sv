module wsq_reload
  import wsq_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en_i,
  input  logic                              grant_valid_i,
  input  logic [NUM_BANKS-1:0]              grant_bank_i,
  input  logic [1:0]                        grant_chan_i,
  input  logic [META_WIDTH-1:0]             grant_meta_i,
  input  logic [NUM_BANKS*CODE_WIDTH-1:0]   bank_code_i,
  output logic [NUM_CHANNELS-1:0]           fifo_write_o,
  output logic [DATA_WIDTH-1:0]             fifo_data_o,
  output logic [TAG_WIDTH-1:0]              fifo_meta_o,
  output logic [NUM_CHANNELS-1:0]           busy_o,
  output logic                              corrected_o,
  output logic                              uncorrectable_o
);

  // stage 2 is the SRAM access, stage 3 the read register, stage 4 the corrected word
  logic [4:2]            valid_q;
  logic [NUM_BANKS-1:0]  bank_q [3:2];
  logic [1:0]            chan_q [4:2];
  logic [META_WIDTH-1:0] meta_q [4:2];

  logic [CODE_WIDTH-1:0] read_code;
  logic [CODE_WIDTH-1:0] read_q;
  logic [DATA_WIDTH-1:0] data_q;
  logic                  uncorrectable_q;
  logic                  out_valid_q;
  logic [1:0]            out_chan_q;
  logic [META_WIDTH-1:0] out_meta_q;
  logic [DATA_WIDTH-1:0] fixed_data;
  logic [NUM_LANES-1:0]  fixed_lanes;
  logic [NUM_LANES-1:0]  bad_lanes;
  logic                  read_clk;
  logic                  data_clk;

  // word tracking alongside the bank pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
    end else begin
      valid_q[2] <= grant_valid_i;
      valid_q[3] <= valid_q[2];
      valid_q[4] <= valid_q[3];
    end
  end

  always_ff @(posedge clk) begin
    bank_q[2] <= grant_bank_i;
    bank_q[3] <= bank_q[2];
    chan_q[2] <= grant_chan_i;
    chan_q[3] <= chan_q[2];
    chan_q[4] <= chan_q[3];
    meta_q[2] <= grant_meta_i;
    meta_q[3] <= meta_q[2];
    meta_q[4] <= meta_q[3];
  end

  // read data of the bank that was read
  always_comb begin
    read_code = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      read_code |= bank_code_i[CODE_WIDTH*b +: CODE_WIDTH] & {CODE_WIDTH{bank_q[3][b]}};
    end
  end

  wsq_clk_gate u_gate_read (
    .clk_i     (clk),
    .en_i      (valid_q[3]),
    .test_en_i (scan_en_i),
    .gclk_o    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_q <= read_code;
  end

  // correction
  wsq_secded_dec u_dec (
    .code_i          (read_q),
    .data_o          (fixed_data),
    .corrected_o     (fixed_lanes),
    .uncorrectable_o (bad_lanes)
  );

  wsq_clk_gate u_gate_data (
    .clk_i     (clk),
    .en_i      (valid_q[4]),
    .test_en_i (scan_en_i),
    .gclk_o    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= fixed_data;
    uncorrectable_q <= |bad_lanes;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      corrected_o <= 1'b0;
      uncorrectable_o <= 1'b0;
    end else begin
      corrected_o <= valid_q[4] & (|fixed_lanes);
      uncorrectable_o <= valid_q[4] & (|bad_lanes);
    end
  end

  // stage 5: the word goes to its channel FIFO
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= valid_q[4];
    end
  end

  always_ff @(posedge clk) begin
    out_chan_q <= chan_q[4];
    out_meta_q <= meta_q[4];
  end

  always_comb begin
    fifo_write_o = '0;
    fifo_write_o[out_chan_q] = out_valid_q;
  end

  assign fifo_data_o = data_q;
  assign fifo_meta_o = {uncorrectable_q, out_meta_q};

  always_comb begin
    busy_o = '0;
    for (int s = 2; s <= 4; s++) begin
      busy_o[chan_q[s]] |= valid_q[s];
    end
    busy_o[out_chan_q] |= out_valid_q;
  end

endmodule
