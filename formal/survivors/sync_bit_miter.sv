module sync_bit_miter (
  input clk_i,
  input d_i
);

  wire gold_q;
  wire gate_q;

  gold u_gold (.clk_i (clk_i), .d_i (d_i), .q_o (gold_q));
  gate u_gate (.clk_i (clk_i), .d_i (d_i), .q_o (gate_q));

  always @* begin
    assert (gold_q == gate_q);
  end

endmodule
