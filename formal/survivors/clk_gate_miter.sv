module clk_gate_miter (
  input clk_i,
  input en_i,
  input test_en_i
);

  wire gold_clk;
  wire gate_clk;

  gold u_gold (.clk_i (clk_i), .en_i (en_i), .test_en_i (test_en_i), .gclk_o (gold_clk));
  gate u_gate (.clk_i (clk_i), .en_i (en_i), .test_en_i (test_en_i), .gclk_o (gate_clk));

  always @* begin
    assert (gold_clk == gate_clk);
  end

endmodule
