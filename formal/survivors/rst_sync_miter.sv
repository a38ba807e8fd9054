module rst_sync_miter (
  input clk_i,
  input rst_ni
);

  wire gold_rst;
  wire gate_rst;

  gold u_gold (.clk_i (clk_i), .rst_ni (rst_ni), .rst_o (gold_rst));
  gate u_gate (.clk_i (clk_i), .rst_ni (rst_ni), .rst_o (gate_rst));

  // reset first
  reg [2:0] step = 3'd0;

  always @($global_clock) begin
    if (step != 3'd7) begin
      step <= step + 3'd1;
    end
  end

  always @* begin
    if (step < 3'd2) begin
      assume (!rst_ni);
    end
    assert (gold_rst == gate_rst);
  end

endmodule
