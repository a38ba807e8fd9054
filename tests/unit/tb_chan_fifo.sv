`timescale 1ps/1ps

module tb_chan_fifo;

  int core_half;
  int chan_half;
  int grant_latency;
  int resets;
  int words_target;
  int ready_percent;
  int write_percent;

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

  logic         wr_en;
  logic [255:0] wr_data;
  logic [15:0]  wr_meta;
  logic         credit;
  logic         active;
  logic         chan_valid;
  logic         chan_ready;
  logic [63:0]  chan_data;
  logic [15:0]  chan_tag;

  int errors;
  int delivered_words;
  int delivered_beats;
  int busy_cycles;
  int window_cycles;
  logic measuring;

  // reset synchronisers as the top builds them
  wsq_rst_sync u_core_rst (.clk_i(core_clk), .rst_ni(rst_core_n), .rst_o(core_rst));
  wsq_rst_sync u_chan_rst_core (.clk_i(core_clk), .rst_ni(rst_chan_n), .rst_o(chan_rst_core));
  wsq_rst_sync u_chan_rst (.clk_i(chan_clk), .rst_ni(rst_chan_n), .rst_o(chan_rst));
  wsq_rst_sync u_core_rst_chan (.clk_i(chan_clk), .rst_ni(rst_core_n), .rst_o(core_rst_chan));

  assign core_clear = core_rst | chan_rst_core;
  assign chan_clear = chan_rst | core_rst_chan;

  wsq_chan_fifo u_dut (
    .core_clk     (core_clk),
    .core_clear   (core_clear),
    .wr_en_i      (wr_en),
    .wr_data_i    (wr_data),
    .wr_meta_i    (wr_meta),
    .credit_o     (credit),
    .active_o     (active),
    .chan_clk     (chan_clk),
    .chan_clear   (chan_clear),
    .chan_valid_o (chan_valid),
    .chan_ready_i (chan_ready),
    .chan_data_o  (chan_data),
    .chan_tag_o   (chan_tag),
    .scan_en_i    (1'b0)
  );

  // clocks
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

  // writer: credits as reload keeps them, with the grant to write latency
  typedef struct {
    logic [255:0] data;
    logic [15:0]  meta;
  } word_t;

  word_t expected [$];
  logic  pipe_valid [16];
  word_t pipe_word [16];
  int    credits;
  int    serial;
  logic  active_seen;

  function automatic word_t make_word();
    word_t word;
    for (int i = 0; i < 8; i++) begin
      word.data[32*i +: 32] = $urandom;
    end
    word.data[31:0] = serial;
    word.meta = 16'($urandom);
    serial++;
    return word;
  endfunction

  always @(posedge core_clk) begin
    // grant
    logic grant;
    grant = active_seen && credits > 0 && ($urandom_range(99) < write_percent) && serial < words_target;
    if (!active || core_clear) begin
      credits = 0;
      active_seen = 1'b0;
      for (int i = 0; i < 16; i++) pipe_valid[i] = 1'b0;
    end else if (!active_seen) begin
      credits = 4;
      active_seen = 1'b1;
    end else begin
      if (credit) credits++;
      if (credits > 4) begin
        errors++;
        $display("FAIL %0t: credits above four", $time);
      end
    end

    // write stage of the pipeline
    if (pipe_valid[grant_latency - 1] && active && !core_clear) begin
      wr_en <= 1'b1;
      wr_data <= pipe_word[grant_latency - 1].data;
      wr_meta <= pipe_word[grant_latency - 1].meta;
      expected.push_back(pipe_word[grant_latency - 1]);
    end else begin
      wr_en <= 1'b0;
      wr_data <= 'x;
      wr_meta <= 'x;
    end
    for (int i = 15; i > 0; i--) begin
      pipe_valid[i] = pipe_valid[i - 1];
      pipe_word[i] = pipe_word[i - 1];
    end
    pipe_valid[0] = grant && active_seen;
    if (pipe_valid[0]) begin
      pipe_word[0] = make_word();
      credits--;
    end
  end

  // reader
  int beat;
  logic [31:0] last_serial;
  logic seen_any;

  always @(posedge chan_clk) begin
    if (chan_valid && (!rst_chan_n || !rst_core_n)) begin
      errors++;
      $display("FAIL %0t: chan_valid_o high in reset", $time);
    end
    if (chan_valid && chan_ready) begin
      if (expected.size() == 0) begin
        errors++;
        $display("FAIL %0t: beat with no word written", $time);
      end else begin
        word_t word;
        logic [15:0] want_tag;
        word = expected[0];
        want_tag = word.meta;
        want_tag[13] = word.meta[13] && beat == 0;
        want_tag[14] = word.meta[14] && beat == 3;
        if (chan_data !== word.data[64*beat +: 64] || chan_tag !== want_tag) begin
          errors++;
          if (errors < 10) $display("FAIL %0t: word %0d beat %0d data %h tag %h, expected %h %h", $time,
                                    word.data[31:0], beat, chan_data, chan_tag, word.data[64*beat +: 64], want_tag);
        end
        if (beat == 3) begin
          void'(expected.pop_front());
          delivered_words++;
          beat = 0;
        end else begin
          beat++;
        end
      end
      delivered_beats++;
    end
    if (measuring) begin
      window_cycles++;
      if (chan_valid && chan_ready) busy_cycles++;
    end
    chan_ready <= ($urandom_range(99) < ready_percent);
  end

  // a reset drops every word not yet delivered
  always @(negedge rst_core_n or negedge rst_chan_n) begin
    expected.delete();
    beat = 0;
  end

  task automatic pulse_reset(input int which);
    int length;
    length = 40000 + $urandom_range(40000);
    case (which)
      0: rst_core_n = 1'b0;
      1: rst_chan_n = 1'b0;
      default: begin
        rst_core_n = 1'b0;
        #($urandom_range(length / 2));
        rst_chan_n = 1'b0;
      end
    endcase
    #(length);
    if (which == 2 && $urandom_range(1) == 1) begin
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
    int core_period;
    int chan_period;
    int mode;
    errors = 0;
    serial = 0;
    credits = 0;
    active_seen = 1'b0;
    beat = 0;
    delivered_words = 0;
    delivered_beats = 0;
    busy_cycles = 0;
    window_cycles = 0;
    measuring = 1'b0;
    wr_en = 1'b0;
    chan_ready = 1'b0;
    for (int i = 0; i < 16; i++) pipe_valid[i] = 1'b0;

    if (!$value$plusargs("mode=%d", mode)) mode = 0;
    grant_latency = 5;
    if (mode == 0) begin
      // design clocks, full rate
      core_half = 450;
      chan_half = 1250;
      ready_percent = 100;
      write_percent = 100;
      resets = 0;
      words_target = 2000;
    end else begin
      core_period = 600 + $urandom_range(3000);
      chan_period = 600 + $urandom_range(4000);
      core_half = core_period / 2;
      chan_half = chan_period / 2;
      ready_percent = 20 + $urandom_range(80);
      write_percent = 20 + $urandom_range(80);
      resets = 20;
      words_target = 1 << 30;
    end
    $display("chan_fifo: core %0d ps, chan %0d ps, ready %0d%%, write %0d%%", 2 * core_half, 2 * chan_half,
             ready_percent, write_percent);

    rst_core_n = 1'b0;
    rst_chan_n = 1'b0;
    #(50000);
    rst_chan_n = 1'b1;
    #($urandom_range(20000));
    rst_core_n = 1'b1;

    if (mode == 0) begin
      #(200000);
      measuring = 1'b1;
      #(20000000);
      measuring = 1'b0;
      $display("chan_fifo: %0d busy of %0d chan cycles", busy_cycles, window_cycles);
      if (busy_cycles * 100 < window_cycles * 99) begin
        errors++;
        $display("FAIL chan port busy below 99%% with the design clocks");
      end
    end else begin
      for (int i = 0; i < resets; i++) begin
        #(200000 + $urandom_range(1500000));
        pulse_reset($urandom_range(2));
      end
      #(1000000);
    end

    // drain
    words_target = serial;
    ready_percent = 100;
    #(200 * (2 * chan_half + 2 * core_half));
    if (expected.size() != 0) begin
      errors++;
      $display("FAIL %0d words not delivered", expected.size());
    end
    if (credits != 4) begin
      errors++;
      $display("FAIL %0d credits after the drain, expected 4", credits);
    end
    $display("chan_fifo: %0d words written, %0d delivered, %0d errors", serial, delivered_words, errors);
    if (errors != 0) $fatal(1, "chan_fifo failed");
    $finish;
  end

endmodule
