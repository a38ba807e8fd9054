module wsq_secded_enc (
  input  logic [255:0] data_i,
  output logic [311:0] code_o
);

  // hsiao (39,32) rows, one data mask per check bit
  localparam logic [31:0] ROW_MASK [7] = '{
    32'h00003fff,
    32'h00ffc00f,
    32'h1f03c0f1,
    32'he31c4712,
    32'h6d649924,
    32'hb6a92a40,
    32'hd8d23488
  };

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      code_o[39*lane +: 32] = data_i[32*lane +: 32];
      for (int row = 0; row < 7; row++) begin
        code_o[39*lane + 32 + row] = ^(data_i[32*lane +: 32] & ROW_MASK[row]);
      end
    end
  end

endmodule
