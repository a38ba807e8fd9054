module wsq_page_bank
  import wsq_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en_i,
  input  logic                  scan_mode_i,
  input  logic                  read_i,
  input  logic [ADDR_WIDTH-1:0] read_addr_i,
  input  logic                  write_i,
  input  logic [ADDR_WIDTH-1:0] write_addr_i,
  input  logic [CODE_WIDTH-1:0] write_code_i,
  output logic [CODE_WIDTH-1:0] read_code_o
);

  logic                  enable_q;
  logic                  write_q;
  logic [ADDR_WIDTH-1:0] addr_q;
  logic [CODE_WIDTH-1:0] code_q;
  logic                  code_clk;

  // bank address register, placed under the bank
  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q <= 1'b0;
      write_q <= 1'b0;
    end else begin
      enable_q <= read_i | write_i;
      write_q <= write_i;
    end
  end

  always_ff @(posedge clk) begin
    addr_q <= write_i ? write_addr_i : read_addr_i;
  end

  wsq_clk_gate u_gate_write (
    .clk_i     (clk),
    .en_i      (write_i),
    .test_en_i (scan_en_i),
    .gclk_o    (code_clk)
  );

  always_ff @(posedge code_clk) begin
    code_q <= write_code_i;
  end

  for (genvar m = 0; m < NUM_LANES; m++) begin : g_lane
    wsq_sram_2048x39 u_sram (
      .clk_i       (clk),
      .ce_i        (enable_q),
      .we_i        (write_q),
      .addr_i      (addr_q),
      .wdata_i     (code_q[LANE_WIDTH*m +: LANE_WIDTH]),
      .rdata_o     (read_code_o[LANE_WIDTH*m +: LANE_WIDTH]),
      .scan_en_i   (scan_en_i),
      .scan_mode_i (scan_mode_i)
    );
  end

`ifndef SYNTHESIS
  // checked only from the first reset on, because the registers power up in any state
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (reset_seen) begin
      assert (!(read_i && write_i))
      else $error("page bank %m read for reload and written by a fill in the same cycle");
    end
    if (rst) reset_seen <= 1'b1;
  end

  for (genvar m = 0; m < NUM_LANES; m++) begin : g_scan_check
    always @(posedge clk) begin
      if (scan_mode_i) begin
        assert (!g_lane[m].u_sram.u_macro.ce_in)
        else $error("page bank %m enabled an SRAM in scan mode");
      end
    end
  end
`endif

endmodule
