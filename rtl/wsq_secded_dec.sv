module wsq_secded_dec (
  input  logic [311:0] code_i,
  output logic [255:0] data_o,
  output logic [7:0]   corrected_o,
  output logic [7:0]   uncorrectable_o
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

  logic [6:0]  syndrome [8];
  logic [31:0] flip [8];
  logic [7:0]  check_hit;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin

      // syndrome
      for (int row = 0; row < 7; row++) begin
        syndrome[lane][row] = ^(code_i[39*lane +: 32] & ROW_MASK[row]) ^ code_i[39*lane + 32 + row];
      end

      // data bit whose column equals the syndrome
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        logic [6:0] column;
        for (int row = 0; row < 7; row++) begin
          column[row] = ROW_MASK[row][bit_index];
        end
        flip[lane][bit_index] = (syndrome[lane] == column);
      end

      // error in a check bit
      check_hit[lane] = 1'b0;
      for (int row = 0; row < 7; row++) begin
        check_hit[lane] = check_hit[lane] | (syndrome[lane] == 7'(1 << row));
      end

      data_o[32*lane +: 32] = code_i[39*lane +: 32] ^ flip[lane];
      corrected_o[lane] = (|flip[lane]) | check_hit[lane];
      uncorrectable_o[lane] = (syndrome[lane] != 7'd0) & ~corrected_o[lane];
    end
  end

endmodule
