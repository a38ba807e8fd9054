`timescale 1ns/10ps

module wsq_scan_tb;

  localparam int CHAINS = 12;
  localparam realtime PERIOD = 10.0;
  localparam int HEAD = 4;

  logic        scan_clk = 1'b0;
  logic [11:0] scan_in = '0;
  wire  [11:0] scan_out;

  // shift mode, functional clocks stopped, resets released
  wsq u_dut (
    .core_clk     (1'b0),
    .fab_clk      (1'b0),
    .chan_clk     (1'b0),
    .reg_clk      (1'b0),
    .scan_clk     (scan_clk),
    .rst_core_n   (1'b1),
    .rst_fab_n    (1'b1),
    .rst_chan_n   (1'b1),
    .rst_reg_n    (1'b1),
    .scan_mode_i  (1'b1),
    .scan_en_i    (1'b1),
    .scan_in_i    (scan_in),
    .scan_out_o   (scan_out),
    .fill_valid_i (1'b0),
    .fill_ready_o (),
    .fill_data_i  ('0),
    .fill_tag_i   ('0),
    .fill_first_i (1'b0),
    .fill_last_i  (1'b0),
    .fill_admit_o (),
    .chan_valid_o (),
    .chan_ready_i ('0),
    .chan_data_o  (),
    .chan_tag_o   (),
    .stat_valid_i ('0),
    .stat_ready_o (),
    .stat_data_i  ('0),
    .reg_req_i    (1'b0),
    .reg_ack_o    (),
    .reg_write_i  (1'b0),
    .reg_addr_i   ('0),
    .reg_wdata_i  ('0),
    .reg_rdata_o  ()
  );

  int length [CHAINS];
  bit invert [CHAINS];
  int pattern_length;

  // 0011, then a one after gaps that grow by one bit each time
  function automatic bit pattern_bit(int index);
    int gap_end;
    int gap;
    if (index < 0 || index >= pattern_length) begin
      return 1'b0;
    end
    if (index < HEAD) begin
      return index >= 2;
    end
    gap_end = 0;
    gap = 0;
    while (gap_end < index - HEAD) begin
      gap++;
      gap_end += gap;
    end
    return gap_end == index - HEAD;
  endfunction

  initial begin
    int longest;
    int cycles;
    int early [CHAINS];
    int wrong [CHAINS];
    int first_wrong [CHAINS];
    bit expected;
    int failed;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "no +length%0d", chain);
      end
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])) begin
        invert[chain] = length[chain] % 2;
      end
      longest = length[chain] > longest ? length[chain] : longest;
      early[chain] = 0;
      wrong[chain] = 0;
      first_wrong[chain] = -1;
    end
    pattern_length = longest + 64;
    cycles = longest + pattern_length;

    // shift
    // Inputs change and outputs are sampled in the low half, so that a sample before rising edge n
    // holds what the chain's last flop took at edge n - 1.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = {CHAINS{pattern_bit(cycle)}};
      #(PERIOD / 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < length[chain]) begin
          if (!$isunknown(scan_out[chain])) begin
            early[chain]++;
          end
        end else begin
          expected = pattern_bit(cycle - length[chain]) ^ invert[chain];
          if (scan_out[chain] !== expected) begin
            wrong[chain]++;
            if (first_wrong[chain] < 0) begin
              first_wrong[chain] = cycle;
            end
          end
        end
      end
      scan_clk = 1'b1;
      #(PERIOD / 2);
      scan_clk = 1'b0;
    end

    // results
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (early[chain] == 0 && wrong[chain] == 0) begin
        $display("SCAN chain %0d length %0d: PASS, %0d bits delivered", chain, length[chain], pattern_length);
      end else begin
        $display("SCAN chain %0d length %0d: FAIL, %0d known bits before the chain filled, %0d wrong bits from cycle %0d",
                 chain, length[chain], early[chain], wrong[chain], first_wrong[chain]);
        failed++;
      end
    end
    $display("SCAN %0d chains, %0d failed, %0d cycles", CHAINS, failed, cycles);
    if (failed > 0) begin
      $error("%0d scan chains failed", failed);
    end
    $finish;
  end

endmodule
