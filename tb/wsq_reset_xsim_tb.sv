`timescale 1ns / 1ps

module wsq_reset_xsim_tb;

  localparam real CORE_HALF = 0.45045;
  localparam real CHAN_HALF = 1.25;
  localparam real REG_HALF = 5.0;
  localparam real RESET_NS = 40.0;
  localparam real SETTLE_NS = 200.0;

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic chan_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fab_n = 1'b0;
  logic rst_chan_n = 1'b0;
  logic rst_reg_n = 1'b0;

  logic [11:0]  scan_out_o;
  logic         fill_ready_o;
  logic [23:0]  fill_admit_o;
  logic [3:0]   chan_valid_o;
  logic [255:0] chan_data_o;
  logic [63:0]  chan_tag_o;
  logic [3:0]   stat_ready_o;
  logic         reg_ack_o;
  logic [31:0]  reg_rdata_o;

  int errors = 0;

  // clocks
  // fab_clk toggles on every rising core_clk edge, so the two stay 1:2 with aligned rising edges
  always #(CORE_HALF) core_clk = ~core_clk;
  always @(posedge core_clk) fab_clk <= ~fab_clk;
  always #(CHAN_HALF) chan_clk = ~chan_clk;
  always #(REG_HALF) reg_clk = ~reg_clk;
  always #(REG_HALF) scan_clk = ~scan_clk;

  wsq dut (
    .core_clk     (core_clk),
    .fab_clk      (fab_clk),
    .chan_clk     (chan_clk),
    .reg_clk      (reg_clk),
    .scan_clk     (scan_clk),
    .rst_core_n   (rst_core_n),
    .rst_fab_n    (rst_fab_n),
    .rst_chan_n   (rst_chan_n),
    .rst_reg_n    (rst_reg_n),
    .scan_mode_i  (1'b0),
    .scan_en_i    (1'b0),
    .scan_in_i    (12'd0),
    .scan_out_o   (scan_out_o),
    .fill_valid_i (1'b0),
    .fill_ready_o (fill_ready_o),
    .fill_data_i  (256'd0),
    .fill_tag_i   (16'd0),
    .fill_first_i (1'b0),
    .fill_last_i  (1'b0),
    .fill_admit_o (fill_admit_o),
    .chan_valid_o (chan_valid_o),
    .chan_ready_i (4'hf),
    .chan_data_o  (chan_data_o),
    .chan_tag_o   (chan_tag_o),
    .stat_valid_i (4'h0),
    .stat_ready_o (stat_ready_o),
    .stat_data_i  (64'd0),
    .reg_req_i    (1'b0),
    .reg_ack_o    (reg_ack_o),
    .reg_write_i  (1'b0),
    .reg_addr_i   (16'd0),
    .reg_wdata_i  (32'd0),
    .reg_rdata_o  (reg_rdata_o)
  );

  task automatic check_known(input string moment);
    if ($isunknown(fill_ready_o)) begin
      $error("fill_ready_o unknown %s", moment);
      errors++;
    end
    if ($isunknown(fill_admit_o)) begin
      $error("fill_admit_o unknown %s: %b", moment, fill_admit_o);
      errors++;
    end
    if ($isunknown(chan_valid_o)) begin
      $error("chan_valid_o unknown %s: %b", moment, chan_valid_o);
      errors++;
    end
    if ($isunknown(stat_ready_o)) begin
      $error("stat_ready_o unknown %s: %b", moment, stat_ready_o);
      errors++;
    end
    if ($isunknown(reg_ack_o)) begin
      $error("reg_ack_o unknown %s", moment);
      errors++;
    end
    if ($isunknown(scan_out_o)) begin
      $error("scan_out_o unknown %s: %b", moment, scan_out_o);
      errors++;
    end
  endtask

  // Outputs are judged just before release, once the reset has had four reg_clk periods to act,
  // and again after every synchronizer and handshake has settled.
  task automatic pulse(input string name, input bit core, input bit fab, input bit chan, input bit register);
    if (core) rst_core_n = 1'b0;
    if (fab) rst_fab_n = 1'b0;
    if (chan) rst_chan_n = 1'b0;
    if (register) rst_reg_n = 1'b0;
    #(RESET_NS - 0.1);
    check_known($sformatf("at the end of %s", name));
    #0.1;
    rst_core_n = 1'b1;
    rst_fab_n = 1'b1;
    rst_chan_n = 1'b1;
    rst_reg_n = 1'b1;
    #(SETTLE_NS);
    check_known($sformatf("after %s", name));
  endtask

  initial begin
    // power-up with every reset asserted from time zero
    pulse("the power-up reset", 1, 1, 1, 1);

    // each reset alone, with the clocks running
    pulse("rst_core_n alone", 1, 0, 0, 0);
    pulse("rst_fab_n alone", 0, 1, 0, 0);
    pulse("rst_chan_n alone", 0, 0, 1, 0);
    pulse("rst_reg_n alone", 0, 0, 0, 1);

    // all together at the minimum length
    pulse("all resets together", 1, 1, 1, 1);

    if (errors == 0) begin
      $display("RESET XSIM PASS");
    end else begin
      $display("RESET XSIM FAIL: %0d unknown outputs", errors);
    end
    $finish;
  end

endmodule
