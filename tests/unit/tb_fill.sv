`timescale 1ps/1ps

module tb_fill;

  logic core_clk;
  logic fab_clk;
  logic rst_core_n;
  logic rst_fab_n;

  logic core_rst;
  logic fab_rst_core;
  logic fab_rst;
  logic core_rst_fab;
  logic fill_rst;

  logic         fill_valid;
  logic         fill_ready;
  logic [255:0] fill_data;
  logic [15:0]  fill_tag;
  logic         fill_first;
  logic         fill_last;
  logic [23:0]  fill_admit;
  logic [23:0]  admit_fab;
  logic [23:0]  admit_core;

  logic         beat_valid;
  logic [311:0] beat_code;
  logic [15:0]  beat_tag;
  logic         beat_first;
  logic         beat_last;

  logic         core_valid;
  logic [311:0] core_code;
  logic [15:0]  core_tag;
  logic         core_first;
  logic         core_last;

  logic [255:0] decoded;
  logic [7:0]   corrected;
  logic [7:0]   uncorrectable;

  wsq_rst_sync u_core_rst (.clk_i(core_clk), .rst_ni(rst_core_n), .rst_o(core_rst));
  wsq_rst_sync u_fab_rst_core (.clk_i(core_clk), .rst_ni(rst_fab_n), .rst_o(fab_rst_core));
  wsq_rst_sync u_fab_rst (.clk_i(fab_clk), .rst_ni(rst_fab_n), .rst_o(fab_rst));
  wsq_rst_sync u_core_rst_fab (.clk_i(fab_clk), .rst_ni(rst_core_n), .rst_o(core_rst_fab));

  assign fill_rst = fab_rst | core_rst_fab;

  wsq_fill_if u_fill_if (
    .clk          (fab_clk),
    .rst          (fill_rst),
    .scan_en_i    (1'b0),
    .fill_valid_i (fill_valid),
    .fill_ready_o (fill_ready),
    .fill_data_i  (fill_data),
    .fill_tag_i   (fill_tag),
    .fill_first_i (fill_first),
    .fill_last_i  (fill_last),
    .fill_admit_o (fill_admit),
    .admit_i      (admit_fab),
    .beat_valid_o (beat_valid),
    .beat_code_o  (beat_code),
    .beat_tag_o   (beat_tag),
    .beat_first_o (beat_first),
    .beat_last_o  (beat_last)
  );

  wsq_fill_xfer u_fill_xfer (
    .core_clk          (core_clk),
    .fab_clk           (fab_clk),
    .core_rst          (core_rst),
    .fab_rst           (fill_rst),
    .scan_en_i         (1'b0),
    .beat_valid_i      (beat_valid),
    .beat_code_i       (beat_code),
    .beat_tag_i        (beat_tag),
    .beat_first_i      (beat_first),
    .beat_last_i       (beat_last),
    .core_beat_valid_o (core_valid),
    .core_beat_code_o  (core_code),
    .core_beat_tag_o   (core_tag),
    .core_beat_first_o (core_first),
    .core_beat_last_o  (core_last),
    .admit_core_i      (admit_core),
    .admit_fab_o       (admit_fab)
  );

  wsq_secded_dec u_dec (
    .code_i          (core_code),
    .data_o          (decoded),
    .corrected_o     (corrected),
    .uncorrectable_o (uncorrectable)
  );

  // fab_clk rises with every second core_clk edge
  initial begin
    core_clk = 1'b0;
    fab_clk = 1'b0;
    forever begin
      #450;
      core_clk = ~core_clk;
      if (core_clk) fab_clk = ~fab_clk;
    end
  end

  typedef struct {
    int          serial;
    logic [15:0] tag;
    logic        first;
    logic        last;
    logic        droppable;
    logic        must_drop;
  } beat_t;

  beat_t expected [$];
  int errors;
  int serial;
  int valid_percent;
  int foreign_percent;
  logic draining;
  logic waiting_first;
  int page_beat;
  logic [15:0] page_tag;
  int accepted;
  int delivered;
  int held_pages;
  int held_cycles;

  // bridge: pages of 128 beats, mostly for admitted dies
  function automatic logic [15:0] pick_tag();
    logic [4:0] die;
    int tries;
    die = 5'($urandom_range(23));
    if ($urandom_range(99) < foreign_percent) begin
      die = 5'($urandom_range(31));
      held_pages++;
    end else begin
      for (tries = 0; tries < 48 && !fill_admit[die]; tries++) begin
        die = 5'($urandom_range(23));
      end
    end
    return {8'($urandom), 3'($urandom), die};
  endfunction

  always @(posedge fab_clk) begin
    if (fill_ready && (!rst_fab_n || !rst_core_n)) begin
      errors++;
      $display("FAIL %0t: fill_ready_o high in reset", $time);
    end
    if (fill_valid && !fill_ready && rst_fab_n && rst_core_n && !fill_rst) held_cycles++;
    if (fill_valid && fill_ready) begin
      beat_t entry;
      entry.serial = serial;
      entry.tag = fill_tag;
      entry.first = fill_first;
      entry.last = fill_last;
      entry.droppable = 1'b0;
      entry.must_drop = waiting_first && !fill_first;
      if (fill_first) waiting_first = 1'b0;
      expected.push_back(entry);
      accepted++;
      serial++;
      page_beat = (page_beat + 1) % 128;
    end
    if (!fill_valid || fill_ready) begin
      if (page_beat == 0) page_tag = pick_tag();
      fill_valid <= !draining && ($urandom_range(99) < valid_percent) || (draining && page_beat != 0);
      for (int i = 0; i < 8; i++) fill_data[32*i +: 32] <= $urandom;
      fill_data[31:0] <= serial;
      fill_tag <= page_tag;
      fill_first <= (page_beat == 0);
      fill_last <= (page_beat == 127);
    end
  end

  // reset assertion: beats in flight may be lost, and beats up to the next first beat are dropped
  always @(negedge rst_core_n or negedge rst_fab_n) begin
    foreach (expected[i]) expected[i].droppable = 1'b1;
    waiting_first = 1'b1;
  end

  // admission vector in the core
  longint cycle;
  longint admit_high [24];
  logic   last_valid;

  always @(posedge core_clk) begin
    cycle++;
    for (int d = 0; d < 24; d++) begin
      if (admit_core[d]) admit_high[d] = cycle;
    end
    if (draining) begin
      admit_core <= '1;
    end else if ($urandom_range(299) == 0) begin
      for (int d = 0; d < 24; d++) admit_core[d] <= ($urandom_range(99) < 60);
    end
  end

  // core side check
  always @(posedge core_clk) begin
    if (core_valid && last_valid) begin
      errors++;
      $display("FAIL %0t: beat pulses in consecutive core cycles", $time);
    end
    last_valid = core_valid;
    if (core_valid) begin
      int found;
      found = -1;
      foreach (expected[i]) begin
        if (found < 0 && expected[i].serial == int'(decoded[31:0])) found = i;
      end
      if (corrected != 0 || uncorrectable != 0) begin
        errors++;
        $display("FAIL %0t: code word does not decode cleanly", $time);
      end
      if (found < 0) begin
        errors++;
        if (errors < 10) $display("FAIL %0t: beat %0d not expected (duplicated, reordered or invented)",
                                  $time, decoded[31:0]);
      end else begin
        for (int i = 0; i < found; i++) begin
          if (!expected[0].droppable && !expected[0].must_drop) begin
            errors++;
            if (errors < 10) $display("FAIL %0t: beat %0d lost", $time, expected[0].serial);
          end
          void'(expected.pop_front());
        end
        if (expected[0].must_drop) begin
          errors++;
          if (errors < 10) $display("FAIL %0t: beat %0d taken before a first beat", $time, expected[0].serial);
        end
        if (core_tag !== expected[0].tag || core_first !== expected[0].first || core_last !== expected[0].last) begin
          errors++;
          if (errors < 10) $display("FAIL %0t: beat %0d tag %h first %b last %b", $time, expected[0].serial,
                                    core_tag, core_first, core_last);
        end
        if (core_first && core_tag[4:0] < 24 && cycle - admit_high[core_tag[4:0]] > 12) begin
          errors++;
          $display("FAIL %0t: first beat of die %0d passed with admission low", $time, core_tag[4:0]);
        end
        void'(expected.pop_front());
        delivered++;
      end
    end
  end

  task automatic pulse_reset(input int which);
    int length;
    length = 40000 + $urandom_range(40000);
    if (which != 1) rst_core_n = 1'b0;
    #($urandom_range(3000));
    if (which != 0) rst_fab_n = 1'b0;
    #(length);
    if ($urandom_range(1) == 1) begin
      rst_fab_n = 1'b1;
      #($urandom_range(30000));
      rst_core_n = 1'b1;
    end else begin
      rst_core_n = 1'b1;
      #($urandom_range(30000));
      rst_fab_n = 1'b1;
    end
  endtask

  initial begin
    int mode;
    int busy_start;
    errors = 0;
    serial = 0;
    accepted = 0;
    delivered = 0;
    held_pages = 0;
    held_cycles = 0;
    page_beat = 0;
    draining = 1'b0;
    waiting_first = 1'b1;
    fill_valid = 1'b0;
    cycle = 0;
    last_valid = 1'b0;
    admit_core = '1;
    foreach (admit_high[d]) admit_high[d] = 0;

    if (!$value$plusargs("mode=%d", mode)) mode = 0;
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    #(50000);
    rst_core_n = 1'b1;
    rst_fab_n = 1'b1;

    if (mode == 0) begin
      // full rate with every die admitted
      valid_percent = 100;
      foreign_percent = 0;
      #(100000);
      busy_start = accepted;
      #(180000 * 10);
      $display("fill: %0d beats accepted in 1000 fab cycles", accepted - busy_start);
      if (accepted - busy_start < 995) begin
        errors++;
        $display("FAIL fill port below one beat per fab cycle");
      end
    end else begin
      valid_percent = 50 + $urandom_range(50);
      foreign_percent = 10;
      for (int i = 0; i < 30; i++) begin
        #(100000 + $urandom_range(1000000));
        pulse_reset($urandom_range(2));
      end
      #(2000000);
      if (held_cycles == 0) begin
        errors++;
        $display("FAIL no admission hold was exercised");
      end
    end

    draining = 1'b1;
    #(400 * 1800);
    foreach (expected[i]) begin
      if (!expected[i].droppable && !expected[i].must_drop) begin
        errors++;
        if (errors < 10) $display("FAIL beat %0d never delivered", expected[i].serial);
      end
    end
    $display("fill: %0d beats accepted, %0d delivered, %0d pages offered for any die, %0d cycles held, %0d errors",
             accepted, delivered, held_pages, held_cycles, errors);
    if (errors != 0) $fatal(1, "fill failed");
    $finish;
  end

endmodule
