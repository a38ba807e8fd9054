module wsq_sram_clk_gate (
  input  logic clk_i,
  input  logic en_i,
  input  logic test_en_i,
  output logic gclk_o
);

  // An SRAM clock pin takes about 25 fF and allows 60 ps of slew, which the ICGx1 of wsq_clk_gate
  // cannot drive; the clock-tree stage sizes this gate by the lead of its SRAM.
  ICGx8DC_ASAP7_75t_L u_icg (
    .GCLK (gclk_o),
    .ENA  (en_i),
    .SE   (test_en_i),
    .CLK  (clk_i)
  );

endmodule
