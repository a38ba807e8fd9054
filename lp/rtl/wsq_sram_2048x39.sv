module wsq_sram_2048x39 (
  input  logic        clk_i,
  input  logic        ce_i,
  input  logic        we_i,
  input  logic [10:0] addr_i,
  input  logic [38:0] wdata_i,
  output logic [38:0] rdata_o,
  input  logic        scan_en_i,
  input  logic        scan_mode_i
);

  // keep the macro disabled during shift so that scan never writes the buffer
  logic ce;
  logic gclk;

  assign ce = ce_i & ~scan_mode_i;

  // the clock runs only in the cycles in which the chip enable is high, and always in shift
  wsq_sram_clk_gate u_clk_gate (
    .clk_i     (clk_i),
    .en_i      (ce_i),
    .test_en_i (scan_en_i),
    .gclk_o    (gclk)
  );

  fakeram7_2048x39 u_macro (
    .rd_out  (rdata_o),
    .addr_in (addr_i),
    .we_in   (we_i),
    .wd_in   (wdata_i),
    .clk     (gclk),
    .ce_in   (ce)
  );

endmodule
