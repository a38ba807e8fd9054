module wsq_sram_2048x39 (
  input  logic        clk_i,
  input  logic        ce_i,
  input  logic        we_i,
  input  logic [10:0] addr_i,
  input  logic [38:0] wdata_i,
  output logic [38:0] rdata_o,
  input  logic        scan_mode_i
);

  // keep the macro disabled during shift so that scan never writes the buffer
  logic ce;

  assign ce = ce_i & ~scan_mode_i;

  fakeram7_2048x39 u_macro (
    .rd_out  (rdata_o),
    .addr_in (addr_i),
    .we_in   (we_i),
    .wd_in   (wdata_i),
    .clk     (clk_i),
    .ce_in   (ce)
  );

endmodule
