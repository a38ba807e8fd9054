`timescale 1ps/1ps

module tb_secded;

  logic [255:0] data;
  logic [311:0] code;
  logic [311:0] received;
  logic [255:0] decoded;
  logic [7:0]   corrected;
  logic [7:0]   uncorrectable;

  int errors;
  int checks;

  wsq_secded_enc u_enc (
    .data_i (data),
    .code_o (code)
  );

  wsq_secded_dec u_dec (
    .code_i          (received),
    .data_o          (decoded),
    .corrected_o     (corrected),
    .uncorrectable_o (uncorrectable)
  );

  task automatic expect_word(input logic [255:0] want, input logic [7:0] want_corrected,
                             input logic [7:0] want_uncorrectable, input string what);
    #1;
    checks++;
    if (want_uncorrectable == 8'd0 && decoded !== want) begin
      errors++;
      if (errors < 10) $display("FAIL %s: data %h, expected %h", what, decoded, want);
    end
    if (corrected !== want_corrected || uncorrectable !== want_uncorrectable) begin
      errors++;
      if (errors < 10) $display("FAIL %s: corrected %b uncorrectable %b, expected %b %b",
                                what, corrected, uncorrectable, want_corrected, want_uncorrectable);
    end
  endtask

  function automatic logic [255:0] random_word();
    logic [255:0] word;
    for (int i = 0; i < 8; i++) begin
      word[32*i +: 32] = $urandom;
    end
    return word;
  endfunction

  initial begin
    errors = 0;
    checks = 0;

    for (int pattern = 0; pattern < 24; pattern++) begin
      case (pattern)
        0: data = '0;
        1: data = '1;
        2: data = {8{32'haaaa_aaaa}};
        default: data = random_word();
      endcase
      #1;

      // layout: data bits stay in place inside each lane
      for (int lane = 0; lane < 8; lane++) begin
        if (code[39*lane +: 32] !== data[32*lane +: 32]) begin
          errors++;
          $display("FAIL lane %0d data bits not in place", lane);
        end
      end

      // no error
      received = code;
      expect_word(data, 8'd0, 8'd0, "clean");

      // every single bit of every lane
      for (int position = 0; position < 312; position++) begin
        received = code;
        received[position] = ~received[position];
        expect_word(data, 8'(1 << (position / 39)), 8'd0, $sformatf("single %0d", position));
      end

      // every pair of bits inside one lane
      if (pattern < 4) begin
        for (int lane = 0; lane < 8; lane++) begin
          for (int a = 0; a < 39; a++) begin
            for (int b = a + 1; b < 39; b++) begin
              received = code;
              received[39*lane + a] = ~received[39*lane + a];
              received[39*lane + b] = ~received[39*lane + b];
              expect_word(data, 8'd0, 8'(1 << lane), $sformatf("double lane %0d bits %0d %0d", lane, a, b));
            end
          end
        end
      end

      // sampled pairs, with single errors in other lanes alongside
      for (int sample = 0; sample < 400; sample++) begin
        int lane;
        int a;
        int b;
        int other;
        int other_bit;
        lane = $urandom_range(7);
        a = $urandom_range(38);
        b = (a + 1 + $urandom_range(37)) % 39;
        other = (lane + 1 + $urandom_range(6)) % 8;
        other_bit = $urandom_range(38);
        received = code;
        received[39*lane + a] = ~received[39*lane + a];
        received[39*lane + b] = ~received[39*lane + b];
        received[39*other + other_bit] = ~received[39*other + other_bit];
        expect_word(data, 8'(1 << other), 8'(1 << lane), "sampled double");
      end
    end

    $display("secded: %0d checks, %0d errors", checks, errors);
    if (errors != 0) begin
      $fatal(1, "secded failed");
    end
    $finish;
  end

endmodule
