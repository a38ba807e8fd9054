module wsq_rst_sync (
  input  logic clk_i,
  input  logic rst_ni,
  output logic rst_o
);

  logic meta_qn;

  // both stages have inverted outputs: the first is set in reset (qn low) and the
  // second cleared (qn high), so rst_o is taken from the second qn without an inverter
  DFFASRHQNx1_ASAP7_75t_L u_meta (
    .QN     (meta_qn),
    .D      (1'b0),
    .RESETN (1'b1),
    .SETN   (rst_ni),
    .CLK    (clk_i)
  );

  DFFASRHQNx1_ASAP7_75t_L u_sync (
    .QN     (rst_o),
    .D      (meta_qn),
    .RESETN (rst_ni),
    .SETN   (1'b1),
    .CLK    (clk_i)
  );

endmodule
