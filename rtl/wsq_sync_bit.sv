module wsq_sync_bit (
  input  logic clk_i,
  input  logic d_i,
  output logic q_o
);

  logic meta_qn;

  DFFHQNx1_ASAP7_75t_L u_meta (
    .QN  (meta_qn),
    .D   (d_i),
    .CLK (clk_i)
  );

  // the second inversion restores the polarity of d_i
  DFFHQNx1_ASAP7_75t_L u_sync (
    .QN  (q_o),
    .D   (meta_qn),
    .CLK (clk_i)
  );

endmodule
