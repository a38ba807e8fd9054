module wsq_clk_mux (
  input  logic func_clk_i,
  input  logic scan_clk_i,
  input  logic scan_mode_i,
  output logic clk_o
);

  logic func_select;

  // scan_mode_i changes only with both clocks stopped, so the and-or needs no glitch guard
  INVx1_ASAP7_75t_L u_select_inv (
    .Y (func_select),
    .A (scan_mode_i)
  );

  AO22x2_ASAP7_75t_L u_mux (
    .Y  (clk_o),
    .A1 (func_clk_i),
    .A2 (func_select),
    .B1 (scan_clk_i),
    .B2 (scan_mode_i)
  );

endmodule
