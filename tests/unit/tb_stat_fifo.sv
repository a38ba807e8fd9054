`timescale 1ps/1ps

module tb_stat_fifo;

  int core_half;
  int chan_half;
  int resets;
  int valid_percent;
  int pop_percent;

  logic core_clk;
  logic chan_clk;
  logic rst_core_n;
  logic rst_chan_n;

  logic core_rst;
  logic chan_rst_core;
  logic chan_rst;
  logic core_rst_chan;
  logic core_clear;
  logic chan_clear;

  logic        stat_valid;
  logic        stat_ready;
  logic [15:0] stat_data;
  logic        rd_valid;
  logic [15:0] rd_data;
  logic        rd_pop;

  int errors;
  int sent;
  int received;
  int busy_cycles;
  int window_cycles;
  logic measuring;
  logic [15:0] expected [$];

  wsq_rst_sync u_core_rst (.clk_i(core_clk), .rst_ni(rst_core_n), .rst_o(core_rst));
  wsq_rst_sync u_chan_rst_core (.clk_i(core_clk), .rst_ni(rst_chan_n), .rst_o(chan_rst_core));
  wsq_rst_sync u_chan_rst (.clk_i(chan_clk), .rst_ni(rst_chan_n), .rst_o(chan_rst));
  wsq_rst_sync u_core_rst_chan (.clk_i(chan_clk), .rst_ni(rst_core_n), .rst_o(core_rst_chan));

  assign core_clear = core_rst | chan_rst_core;
  assign chan_clear = chan_rst | core_rst_chan;

  wsq_stat_fifo u_dut (
    .chan_clk     (chan_clk),
    .chan_clear   (chan_clear),
    .stat_valid_i (stat_valid),
    .stat_ready_o (stat_ready),
    .stat_data_i  (stat_data),
    .core_clk     (core_clk),
    .core_clear   (core_clear),
    .rd_valid_o   (rd_valid),
    .rd_data_o    (rd_data),
    .rd_pop_i     (rd_pop),
    .scan_en_i    (1'b0)
  );

  initial begin
    core_clk = 1'b0;
    #($urandom_range(1000));
    forever #(core_half) core_clk = ~core_clk;
  end

  initial begin
    chan_clk = 1'b0;
    #($urandom_range(1000));
    forever #(chan_half) chan_clk = ~chan_clk;
  end

  // status source: data held until taken
  always @(posedge chan_clk) begin
    if (stat_ready && (!rst_chan_n || !rst_core_n)) begin
      errors++;
      $display("FAIL %0t: stat_ready_o high in reset", $time);
    end
    if (stat_valid && stat_ready) begin
      expected.push_back(stat_data);
      sent++;
    end
    if (measuring) begin
      window_cycles++;
      if (stat_valid && stat_ready) busy_cycles++;
    end
    if (!stat_valid || stat_ready) begin
      stat_valid <= ($urandom_range(99) < valid_percent);
      stat_data <= 16'($urandom);
    end
  end

  // core reader
  always @(posedge core_clk) begin
    if (rd_valid && rd_pop) begin
      if (expected.size() == 0) begin
        errors++;
        $display("FAIL %0t: status word %h read with none written", $time, rd_data);
      end else begin
        if (rd_data !== expected[0]) begin
          errors++;
          if (errors < 10) $display("FAIL %0t: read %h, expected %h", $time, rd_data, expected[0]);
        end
        void'(expected.pop_front());
      end
      received++;
    end
    rd_pop <= ($urandom_range(99) < pop_percent);
  end

  always @(negedge rst_core_n or negedge rst_chan_n) begin
    expected.delete();
  end

  task automatic pulse_reset(input int which);
    int length;
    length = 40000 + $urandom_range(40000);
    if (which != 1) rst_core_n = 1'b0;
    if (which != 0) rst_chan_n = 1'b0;
    #(length);
    if ($urandom_range(1) == 1) begin
      rst_chan_n = 1'b1;
      #($urandom_range(30000));
      rst_core_n = 1'b1;
    end else begin
      rst_core_n = 1'b1;
      #($urandom_range(30000));
      rst_chan_n = 1'b1;
    end
  endtask

  initial begin
    int mode;
    int core_period;
    int chan_period;
    errors = 0;
    sent = 0;
    received = 0;
    busy_cycles = 0;
    window_cycles = 0;
    measuring = 1'b0;
    stat_valid = 1'b0;
    stat_data = '0;
    rd_pop = 1'b0;

    if (!$value$plusargs("mode=%d", mode)) mode = 0;
    if (mode == 0) begin
      core_half = 450;
      chan_half = 1250;
      valid_percent = 100;
      pop_percent = 100;
      resets = 0;
    end else begin
      core_period = 600 + $urandom_range(3000);
      chan_period = 600 + $urandom_range(4000);
      core_half = core_period / 2;
      chan_half = chan_period / 2;
      valid_percent = 10 + $urandom_range(90);
      pop_percent = 10 + $urandom_range(90);
      resets = 20;
    end
    $display("stat_fifo: core %0d ps, chan %0d ps, valid %0d%%, pop %0d%%", 2 * core_half, 2 * chan_half,
             valid_percent, pop_percent);

    rst_core_n = 1'b0;
    rst_chan_n = 1'b0;
    #(50000);
    rst_core_n = 1'b1;
    #($urandom_range(20000));
    rst_chan_n = 1'b1;

    if (mode == 0) begin
      #(200000);
      measuring = 1'b1;
      #(5000000);
      measuring = 1'b0;
      $display("stat_fifo: %0d busy of %0d chan cycles", busy_cycles, window_cycles);
      // one status word a pass is all that is needed, and four entries cover only part of the
      // pointer round trip at some clock phases, so the port must stay busy three cycles in four
      if (busy_cycles * 4 < window_cycles * 3) begin
        errors++;
        $display("FAIL status port busy below 75%% with the design clocks");
      end
    end else begin
      for (int i = 0; i < resets; i++) begin
        #(200000 + $urandom_range(1500000));
        pulse_reset($urandom_range(2));
      end
      #(1000000);
    end

    valid_percent = 0;
    pop_percent = 100;
    #(200 * (2 * chan_half + 2 * core_half));
    if (expected.size() != 0) begin
      errors++;
      $display("FAIL %0d status words not read", expected.size());
    end
    $display("stat_fifo: %0d words sent, %0d read, %0d errors", sent, received, errors);
    if (errors != 0) $fatal(1, "stat_fifo failed");
    $finish;
  end

endmodule
