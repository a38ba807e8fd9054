`timescale 1ns/1ps

`define UNTIL(condition) while (!(condition)) #5.0;
`define UNTIL_EDGE(clock, condition) while (!(condition)) @(posedge clock);
`define UNTIL_FALL(clock, condition) while (!(condition)) @(negedge clock);

module wsq_tb #(
  parameter int N_ENGINES = 24
);
  import wsq_tb_pkg::*;

  // bound in core cycles from a status handover to the first beat of the next pass: two chan
  // cycles for the status port and write pointer (5.6), three core cycles of pointer
  // synchronizer, four for release and the engine's next request, seven from grant to FIFO
  // write (the specification's limit), one core and three chan cycles for the write pointer
  // (9.3), and one chan cycle of output register (2.8)
  localparam int LATENCY_BOUND = 32;
  localparam int WORKLOAD_WINDOW = 22000;
  localparam int SPACED_SETTLE = 30000;
  localparam int SPACED_WINDOW = 66000;
  localparam real CHAN_PERIOD = 2.5;
  localparam int FIFO_DEPTH = 4;

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic chan_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fab_n = 1'b0;
  logic rst_chan_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  logic fill_valid;
  logic fill_ready;
  logic [255:0] fill_data;
  logic [15:0] fill_tag;
  logic fill_first;
  logic fill_last;
  logic [DIES-1:0] fill_admit;
  logic [3:0] chan_valid;
  logic [3:0] chan_ready;
  logic [255:0] chan_data;
  logic [63:0] chan_tag;
  logic [3:0] stat_valid;
  logic [3:0] stat_ready;
  logic [63:0] stat_data;
  logic reg_req;
  logic reg_ack;
  logic reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  int groups_filled [DIES];

  // the models drive the ports except while the scan run puts noise on them
  bit noise = 1'b0;
  logic bridge_valid;
  logic [255:0] bridge_data;
  logic [15:0] bridge_tag;
  logic bridge_first;
  logic bridge_last;
  logic [3:0] model_ready;
  logic [3:0] model_stat_valid;
  logic [63:0] model_stat_data;
  logic host_req;
  logic host_write;
  logic [15:0] host_addr;
  logic [31:0] host_wdata;
  logic [255:0] noise_data;
  logic [15:0] noise_tag;
  logic [63:0] noise_stat_data;
  logic [15:0] noise_addr;
  logic [31:0] noise_wdata;
  logic [15:0] noise_bits;

  assign fill_valid = noise ? noise_bits[0] : bridge_valid;
  assign fill_data = noise ? noise_data : bridge_data;
  assign fill_tag = noise ? noise_tag : bridge_tag;
  assign fill_first = noise ? noise_bits[1] : bridge_first;
  assign fill_last = noise ? noise_bits[2] : bridge_last;
  assign chan_ready = noise ? noise_bits[6:3] : model_ready;
  assign stat_valid = noise ? noise_bits[10:7] : model_stat_valid;
  assign stat_data = noise ? noise_stat_data : model_stat_data;
  assign reg_req = noise ? noise_bits[11] : host_req;
  assign reg_write = noise ? noise_bits[12] : host_write;
  assign reg_addr = noise ? noise_addr : host_addr;
  assign reg_wdata = noise ? noise_wdata : host_wdata;

  // In scan mode the models follow scan_clk, as the block's trees do, and they stop while noise
  // is on.
  bit models_frozen = 1'b0;
  logic bridge_clk;
  logic controller_clk;
  logic host_clk;

  assign bridge_clk = models_frozen ? 1'b0 : scan_mode ? scan_clk : fab_clk;
  assign controller_clk = models_frozen ? 1'b0 : scan_mode ? scan_clk : chan_clk;
  assign host_clk = models_frozen ? 1'b0 : scan_mode ? scan_clk : reg_clk;

  // Sign-off builds the design as it stands, so the engine count reaches it only when the
  // build defines BENCH_ENGINES, as the engine-count runs do.
`ifdef BENCH_ENGINES
  wsq #(
    .N_ENGINES (N_ENGINES)
  ) dut (
`else
  wsq dut (
`endif
    .core_clk     (core_clk),
    .fab_clk      (fab_clk),
    .chan_clk     (chan_clk),
    .reg_clk      (reg_clk),
    .scan_clk     (scan_clk),
    .rst_core_n   (rst_core_n),
    .rst_fab_n    (rst_fab_n),
    .rst_chan_n   (rst_chan_n),
    .rst_reg_n    (rst_reg_n),
    .scan_mode_i  (scan_mode),
    .scan_en_i    (scan_en),
    .scan_in_i    (scan_in),
    .scan_out_o   (scan_out),
    .fill_valid_i (fill_valid),
    .fill_ready_o (fill_ready),
    .fill_data_i  (fill_data),
    .fill_tag_i   (fill_tag),
    .fill_first_i (fill_first),
    .fill_last_i  (fill_last),
    .fill_admit_o (fill_admit),
    .chan_valid_o (chan_valid),
    .chan_ready_i (chan_ready),
    .chan_data_o  (chan_data),
    .chan_tag_o   (chan_tag),
    .stat_valid_i (stat_valid),
    .stat_ready_o (stat_ready),
    .stat_data_i  (stat_data),
    .reg_req_i    (reg_req),
    .reg_ack_o    (reg_ack),
    .reg_write_i  (reg_write),
    .reg_addr_i   (reg_addr),
    .reg_wdata_i  (reg_wdata),
    .reg_rdata_o  (reg_rdata)
  );

  wsq_tb_bridge u_bridge (
    .clk           (bridge_clk),
    .rst_fab_n     (rst_fab_n),
    .rst_core_n    (rst_core_n),
    .valid         (bridge_valid),
    .ready         (fill_ready),
    .data          (bridge_data),
    .tag           (bridge_tag),
    .first         (bridge_first),
    .last          (bridge_last),
    .admit         (fill_admit),
    .groups_filled (groups_filled)
  );

  wsq_tb_chan u_chan (
    .clk           (controller_clk),
    .rst_chan_n    (rst_chan_n),
    .rst_core_n    (rst_core_n),
    .valid         (chan_valid),
    .ready         (model_ready),
    .data          (chan_data),
    .tag           (chan_tag),
    .stat_valid    (model_stat_valid),
    .stat_ready    (stat_ready),
    .stat_data     (model_stat_data),
    .groups_filled (groups_filled)
  );

  wsq_tb_host u_host (
    .clk        (host_clk),
    .rst_reg_n  (rst_reg_n),
    .rst_core_n (rst_core_n),
    .req        (host_req),
    .write      (host_write),
    .addr       (host_addr),
    .wdata      (host_wdata),
    .ack        (reg_ack),
    .rdata      (reg_rdata)
  );

  real core_period;
  string test;
  geometry_t config_now;
  int groups_planned [DIES];
  realtime last_event;
  bit admit_check;
  longint admit_checks;
  bit finished;
  event report_now;

  // loops over these run-time bounds stay rolled in the compiled bench, which keeps it small
  int dies_total;
  int counters_total;

  longint status_stalls [CHANNELS];

  // channel hold as the bench last wrote it, and the checks that it arms
  logic [3:0] hold_now;
  realtime hold_ack_at;
  bit hold_watch [CHANNELS];
  longint hold_beats [CHANNELS];
  int hold_partial [CHANNELS];
  bit drained_watch [CHANNELS];
  longint drained_beats [CHANNELS];
  int drained_partial [CHANNELS];
  logic [DIES-1:0] hold_empty;
  bit pair_watch;
  int most_beats_after_ack;
  int most_words_after_ack;
  real longest_drain;
  real last_drain;

  // clocks

  bit functional_clocks = 1'b1;
  bit scan_clock = 1'b0;

  initial begin
    real period = 0.9009;
    int period_ps;
    int high_ps;
    void'($value$plusargs("period_ns=%f", period));
    period_ps = int'(period * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    core_period = period_ps / 1000.0;
    forever begin
      #((period_ps - high_ps) / 1000.0);
      if (functional_clocks) begin
        core_clk = 1'b1;
        fab_clk = !fab_clk;
      end
      #(high_ps / 1000.0);
      core_clk = 1'b0;
    end
  end

  initial begin
    #0.37;
    forever #1.25 chan_clk = functional_clocks && !chan_clk;
  end

  initial begin
    #1.13;
    forever #5.0 reg_clk = functional_clocks && !reg_clk;
  end

  initial begin
    #2.71;
    forever #5.0 scan_clk = scan_clock && !scan_clk;
  end

  // with the resets steady in scan mode, every output moves only at a rising edge of scan_clk
  realtime scan_rise = 0.0;
  bit edge_check = 1'b0;

  always @(posedge scan_clk) scan_rise = $realtime;

  always @(fill_ready or fill_admit or chan_valid or stat_ready or reg_ack) begin
    if (scan_mode && edge_check && $realtime != scan_rise) begin
      fail($sformatf("scan mode: an output moved %0.3f ns after the rising edge of scan_clk",
                     $realtime - scan_rise));
    end
  end

  // scan_out_o is checked once the gates have settled after each change
  always @(scan_out or scan_mode) begin
    #0.001;
    if (!scan_mode && scan_out != '0) fail($sformatf("scan_out_o %03h outside scan mode", scan_out));
  end

  // registers

  task automatic reg_access(input bit is_write, input logic [15:0] address,
                            input logic [31:0] data, output logic [31:0] value, output bit ok,
                            input bit abort = 1);
    u_host.start(is_write, address, data, abort);
    while (!u_host.done) @(posedge host_clk);
    value = u_host.result;
    ok = u_host.ok;
  endtask

  task automatic read_reg(input logic [15:0] address, output logic [31:0] value);
    bit ok;
    reg_access(0, address, '0, value, ok);
    if (!ok) fail($sformatf("register read of %04h did not complete", address));
  endtask

  task automatic write_reg(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] unused;
    bit ok;
    reg_access(1, address, value, unused, ok);
    if (!ok) fail($sformatf("register write of %04h did not complete", address));
  endtask

  function automatic void compare(logic [15:0] address, logic [31:0] value,
                                  logic [31:0] expected, logic [31:0] mask, string what);
    if ((value & mask) != (expected & mask)) begin
      fail($sformatf("%s (%04h): read %08h, expected %08h", what, address, value & mask,
                     expected & mask));
    end
  endfunction

  task automatic expect_reg(input logic [15:0] address, input logic [31:0] expected,
                            input logic [31:0] mask, input string what);
    logic [31:0] value;
    read_reg(address, value);
    compare(address, value, expected, mask, what);
  endtask

  task automatic expect_count(input logic [15:0] address, input int low, input int high,
                              input string what);
    logic [31:0] value;
    read_reg(address, value);
    if (int'(value[15:0]) < low || int'(value[15:0]) > high) begin
      fail($sformatf("%s: %0d, expected %0d to %0d", what, value[15:0], low, high));
    end
  endtask

  // STATUS must show the bits of expected, may show those of allowed, and is then cleared
  task automatic expect_status(input logic [31:0] expected, input logic [31:0] allowed,
                               input string what);
    logic [31:0] value;
    read_reg(ADDR_STATUS, value);
    value &= STATUS_MASK;
    if ((value & ~allowed) != expected) begin
      fail($sformatf("%s: STATUS %02h, expected %02h", what, value, expected));
    end
    if ((value & expected) != 0) write_reg(ADDR_STATUS, value & expected);
  endtask

  task automatic die_command(input int d, input logic [1:0] command);
    note($sformatf("DIE_CMD %0d for die %0d", command, d));
    last_event = $realtime;
    write_reg(ADDR_DIE_CMD, {22'd0, command, 3'd0, 5'(d)});
    last_event = $realtime;
  endtask

  // the models take the command first, because the block may act on it before the write completes
  task automatic flush(input int d);
    last_event = $realtime;
    u_chan.flush_die(d);
    u_bridge.flush_die(d);
    groups_planned[d] = 0;
    die_command(d, CMD_FLUSH);
  endtask

  task automatic resume(input int d);
    last_event = $realtime;
    u_chan.resume_die(d);
    die_command(d, CMD_RESUME);
  endtask

  // configuration and traffic

  function automatic geometry_t geometry(int bits, int planes, int strings, int wordlines,
                                         int window);
    geometry_t g;
    g.bits = 8'(bits);
    g.planes = 8'(planes);
    g.strings = 8'(strings);
    g.wordlines = 16'(wordlines);
    g.window = 8'(window);
    return g;
  endfunction

  task automatic configure(input geometry_t g);
    if (!legal(g)) fail("the bench asked for an illegal geometry");
    if (g != config_now) begin
      write_reg(ADDR_GEOMETRY, GEOMETRY_RESET);
      write_reg(ADDR_WINDOW, 32'(g.window));
      write_reg(ADDR_GEOMETRY, geometry_word(g));
    end
    expect_reg(ADDR_STATUS, 32'd0, 32'd1, "configuration refused");
    expect_reg(ADDR_GEOMETRY, geometry_word(g), GEOMETRY_MASK, "GEOMETRY after configuration");
    expect_reg(ADDR_WINDOW, 32'(g.window), WINDOW_MASK, "WINDOW after configuration");
    config_now = g;
    last_event = $realtime;
    u_chan.load_order(int'(g.strings), int'(g.wordlines));
    u_chan.ppg = pages_per_group(g);
    u_bridge.ppg = pages_per_group(g);
  endtask

  task automatic plan(input int d, input int groups);
    groups_planned[d] += groups;
    u_bridge.plan(d, groups * pages_per_group(config_now));
  endtask

  function automatic int expected_passes(int d);
    for (int i = 0; i < u_chan.order_length; i++) begin
      if (u_chan.order_group(i) >= groups_planned[d]) return i;
    end
    return u_chan.order_length;
  endfunction

  function automatic int held(int d);
    return u_bridge.accepted[d] - u_chan.freed_pages[d];
  endfunction

  function automatic bit traffic_done();
    if (u_bridge.remaining() != 0 || !u_bridge.idle()) return 0;
    if (u_chan.pending_count() != 0) return 0;
    for (int d = 0; d < DIES; d++) begin
      if (u_chan.next[d] < expected_passes(d) || !u_chan.is_idle(d)) return 0;
    end
    return 1;
  endfunction

  function automatic void report_progress();
    $display("  fill_admit_o %06h, bridge %s die %0d beat %0d", fill_admit,
             u_bridge.active ? "busy with" : "idle after", u_bridge.die, u_bridge.beat);
    for (int d = 0; d < DIES; d++) begin
      if (groups_planned[d] == 0) continue;
      $display("  die %0d: %0d of %0d passes, %s is due, state %s, %0d pages filled, %0d planned",
               d, u_chan.next[d], expected_passes(d), u_chan.expected_name(d), u_chan.state_name(d),
               u_bridge.accepted[d], u_bridge.planned[d]);
    end
  endfunction

  always begin
    #20.0;
    finished = traffic_done();
  end

  always @(report_now) report_progress();

  always @(posedge chan_clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (rst_chan_n && rst_core_n && stat_valid[c] && !stat_ready[c]) status_stalls[c]++;
    end
  end

  task automatic wait_done(input real limit_ns, input string what);
    realtime start = $realtime;
    #40.0;
    while (!finished) begin
      if ($realtime - start > limit_ns) begin
        -> report_now;
        #1.0;
        fail($sformatf("%s: traffic did not finish within %0.0f ns", what, limit_ns));
        return;
      end
      #20.0;
    end
  endtask

  task automatic check_idle(input string what);
    #300;
    expect_reg(ADDR_OCCUPANCY, 32'h30, OCCUPANCY_MASK, {what, ": OCCUPANCY"});
    expect_reg(ADDR_HALTED, 32'd0, 32'h00FF_FFFF, {what, ": HALTED"});
  endtask

  task automatic expect_counters(input int lost, input int corrected, input int uncorrectable,
                                 input int unmatched, input int tag_errors, input string what);
    int expected [5] = '{lost, corrected, uncorrectable, unmatched, tag_errors};
    string names [5] = '{"LOST_PAGES", "CORRECTED", "UNCORRECTABLE", "UNMATCHED_STATUS",
                         "TAG_ERRORS"};
    for (int i = 0; i < counters_total; i++) begin
      if (expected[i] >= 0) begin
        expect_count(ADDR_LOST_PAGES + 16'(4 * i), expected[i], expected[i],
                     {what, ": ", names[i]});
      end
    end
  endtask

  task automatic check_reset_registers(input bit every_die, input string what);
    logic [31:0] value;
    expect_reg(ADDR_ID, ID_VALUE, '1, {what, ": ID"});
    expect_reg(ADDR_GEOMETRY, GEOMETRY_RESET, GEOMETRY_MASK, {what, ": GEOMETRY"});
    expect_reg(ADDR_WINDOW, 32'd2, WINDOW_MASK, {what, ": WINDOW"});
    expect_reg(ADDR_STATUS, 32'd0, STATUS_MASK, {what, ": STATUS"});
    expect_counters(0, 0, 0, 0, 0, what);
    expect_reg(ADDR_ERR_INJECT, 32'd0, 32'h001F_FFFF, {what, ": ERR_INJECT"});
    expect_reg(ADDR_HALTED, 32'd0, 32'h00FF_FFFF, {what, ": HALTED"});
    expect_reg(ADDR_OCCUPANCY, 32'h30, OCCUPANCY_MASK, {what, ": OCCUPANCY"});
    read_reg(ADDR_CHAN_HOLD, value);
    check_hold(value, 32'd0, '1, what);
    for (int d = 0; d < dies_total; d += every_die ? 1 : 7) begin
      expect_reg(ADDR_DIE_STATE + 16'(4 * d), 32'd0, DIE_STATE_MASK,
                 $sformatf("%s: DIE_STATE(%0d)", what, d));
    end
  endtask

  // resets

  function automatic void core_reset_taken();
    for (int d = 0; d < DIES; d++) groups_planned[d] = 0;
    config_now = GEOMETRY_DEFAULT;
    hold_now = '0;
    hold_empty = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      hold_watch[c] = 0;
      drained_watch[c] = 0;
    end
  endfunction

  task automatic assert_resets(input bit core, input bit fab, input bit chan, input bit register);
    note($sformatf("reset asserted: core %0d fab %0d chan %0d reg %0d", core, fab, chan, register));
    if (core) rst_core_n = 1'b0;
    if (fab) rst_fab_n = 1'b0;
    if (chan) rst_chan_n = 1'b0;
    if (register) rst_reg_n = 1'b0;
    if (core) core_reset_taken();
    last_event = $realtime;
  endtask

  task automatic release_resets(input bit core, input bit fab, input bit chan, input bit register);
    if (core) rst_core_n = 1'b1;
    if (fab) rst_fab_n = 1'b1;
    if (chan) rst_chan_n = 1'b1;
    if (register) rst_reg_n = 1'b1;
    last_event = $realtime;
  endtask

  task automatic pulse(input bit core, input bit fab, input bit chan, input bit register);
    assert_resets(core, fab, chan, register);
    #40.0;
    release_resets(core, fab, chan, register);
  endtask

  // a read raised while the reset is still asserted must wait and then complete
  task automatic pulse_with_read(input bit core, input bit register, input logic [31:0] expected,
                                 input logic [31:0] mask, input string what);
    logic [31:0] value;
    bit ok;
    assert_resets(core, 0, 0, register);
    #15.0;
    fork
      begin
        `UNTIL_EDGE(reg_clk, !u_host.busy())
        reg_access(0, ADDR_GEOMETRY, '0, value, ok, 0);
      end
      begin
        #25.0;
        release_resets(core, 0, 0, register);
      end
    join
    if (!ok) fail({what, ": read raised in reset did not complete"});
    else if ((value & mask) != (expected & mask)) begin
      fail($sformatf("%s: GEOMETRY %08h after the reset, expected %08h", what, value & mask,
                     expected & mask));
    end
  endtask

  task automatic power_on();
    for (int d = 0; d < DIES; d++) groups_planned[d] = 0;
    config_now = GEOMETRY_DEFAULT;
    #40.0;
    release_resets(1, 1, 1, 1);
    #100.0;
  endtask

  // admission at quiet points

  function automatic bit admission_quiet();
    if (!rst_core_n || !rst_fab_n || !rst_chan_n) return 0;
    if ($realtime - last_event < 400.0) return 0;
    if (u_bridge.active || u_bridge.tail_pending) return 0;
    if (u_bridge.cycle - u_bridge.last_page_cycle < 150) return 0;
    if (u_chan.cycle - u_chan.last_handover_cycle < 120) return 0;
    return 1;
  endfunction

  always @(posedge fab_clk) begin
    if (admit_check && admission_quiet()) begin
      int counts [DIES];
      bit halted [DIES];
      logic [DIES-1:0] expected;
      for (int d = 0; d < DIES; d++) begin
        counts[d] = held(d);
        halted[d] = u_chan.is_halted(d);
      end
      expected = admission(counts, halted, config_now);
      for (int d = 0; d < DIES; d++) begin
        if (hold_now[d / DIES_PER_CHANNEL] && counts[d] == 0) expected[d] = 1'b0;
      end
      admit_checks++;
      if (fill_admit != expected) begin
        fail($sformatf("fill_admit_o %06h, expected %06h from the held pages", fill_admit,
                       expected));
        for (int d = 0; d < DIES; d++) begin
          if (counts[d] != 0 || halted[d]) $display("  die %0d holds %0d, halted %0d", d, counts[d],
                                                    halted[d]);
        end
      end
    end
  end

  // checks of the bench's own functions against the model's files

  task automatic self_check();
    logic [231:0] vectors [256];
    logic [319:0] samples [8];
    int order_shapes [3][2] = '{'{1, 64}, '{2, 3}, '{4, 1}};
    logic [15:0] model_order [ORDER_DEPTH];
    logic [15:0] bench_order [ORDER_DEPTH];
    for (int i = 0; i < 256; i++) vectors[i] = '1;
    for (int i = 0; i < 8; i++) samples[i] = '1;
    $readmemh("tests/cases/admission.hex", vectors);
    $readmemh("tests/cases/page_data.hex", samples);
    if (vectors[0] == '1 || samples[0] == '1) fail("expectation files in tests/cases not read");
    for (int i = 0; i < 256 && vectors[i] != '1; i++) begin
      int counts [DIES];
      bit halted [DIES];
      geometry_t g;
      for (int d = 0; d < DIES; d++) begin
        counts[d] = int'(vectors[i][6*d +: 6]);
        halted[d] = vectors[i][144 + d];
      end
      g = with_window_word(with_geometry_word(GEOMETRY_DEFAULT, vectors[i][199:168]),
                           32'(vectors[i][207:200]));
      if (admission(counts, halted, g) != vectors[i][231:208]) begin
        fail($sformatf("bench admission rule differs from the model at vector %0d", i));
      end
    end
    for (int i = 0; i < 8 && samples[i] != '1; i++) begin
      logic [255:0] expected;
      logic [255:0] value;
      expected = samples[i][255:0];
      value = page_word(int'(samples[i][319:312]), int'(samples[i][311:304]),
                        int'(samples[i][303:288]), int'(samples[i][287:280]),
                        int'(samples[i][279:272]));
      if (value != expected) fail($sformatf("bench page data differs from the model at %0d", i));
    end
    foreach (order_shapes[i]) begin
      int strings = order_shapes[i][0];
      int wordlines = order_shapes[i][1];
      for (int k = 0; k < ORDER_DEPTH; k++) model_order[k] = 16'hFFFF;
      $readmemh(u_chan.order_path(strings, wordlines), model_order);
      u_chan.make_order(strings, wordlines, bench_order);
      if (model_order[0] == 16'hFFFF || bench_order != model_order) begin
        fail($sformatf("bench pass order of %0d strings and %0d word lines differs from the model",
                       strings, wordlines));
      end
    end
  endtask

  // runs

  task automatic run_smoke();
    real cycles;
    longint checks;
    check_reset_registers(0, "after power-on");
    configure(geometry(3, 1, 1, 1, 2));
    u_chan.delay_min = 0;
    u_chan.delay_max = 0;
    plan(0, 1);
    wait_done(30000, "latency");
    cycles = u_chan.latency_max[0] / core_period;
    $display("status to first beat of the next pass: %0d passes, at most %0.2f ns",
             u_chan.latency_count[0], u_chan.latency_max[0]);
    $display("FIGURE status_to_next_pass_cycles %0.1f", cycles);
    if (u_chan.latency_count[0] != 2) fail("latency: expected two measured pass changes");
    if (cycles > LATENCY_BOUND) begin
      fail($sformatf("status to next pass took %0.1f core cycles, bound %0d", cycles,
                     LATENCY_BOUND));
    end
    check_idle("latency");

    u_chan.delay_max = 40;
    plan(1, 1);
    plan(8, 1);
    plan(15, 1);
    plan(22, 1);
    wait_done(60000, "smoke");
    check_idle("smoke");

    // a die whose statuses are held fills its window of two groups and must then lose its bit
    u_chan.held_die = 7;
    plan(7, 2);
    `UNTIL(u_bridge.accepted[7] == 2 * pages_per_group(config_now) && !u_bridge.active)
    checks = admit_checks;
    #1500;
    if (fill_admit[7]) fail("window: die 7 admitted while it holds two complete groups");
    if (admit_checks == checks) fail("window: no admission check while die 7 held its window");
    u_chan.held_die = -1;
    u_chan.release_held();
    wait_done(60000, "window");
    check_idle("window");

    longest_wait();
    expect_counters(0, 0, 0, 0, 0, "smoke");
    expect_reg(ADDR_STATUS, 32'd0, STATUS_MASK, "smoke: STATUS");
  endtask

  // passes that can go ahead of a die's next pass, from the engines of its channel
  function automatic bit shares_engine(input int die);
    return die < 2 * (DIES - N_ENGINES);
  endfunction

  function automatic int passes_ahead(input int die);
    int first = die - die % DIES_PER_CHANNEL;
    int engines = 0;
    for (int d = first; d < first + DIES_PER_CHANNEL; d++) begin
      if (!shares_engine(d) || d % 2 == 0) engines++;
    end
    return shares_engine(die) ? 2 * engines - 1 : engines - 1;
  endfunction

  function automatic int mixed_channel();
    for (int c = 0; c < DIES / DIES_PER_CHANNEL; c++) begin
      if (shares_engine(c * DIES_PER_CHANNEL) && !shares_engine((c + 1) * DIES_PER_CHANNEL - 1)) return c;
    end
    return -1;
  endfunction

  task automatic clear_waits();
    for (int d = 0; d < DIES; d++) begin
      u_chan.latency_max[d] = 0;
      u_chan.latency_count[d] = 0;
      u_chan.released_at[d] = 0;
    end
  endtask

  // A ready pass can be overtaken on its channel by the words that the passes ahead of it hold, and
  // at most once more for each of them by a younger pass. +wait_passes=n replaces the count of
  // passes ahead for every die, so that the check can be seen to fail on a bound that is too small.
  task automatic check_waits(input string what, input int changes [DIES], output real longest);
    int passes [DIES];
    int forced = -1;
    int slowest = -1;
    real bound [DIES];
    longest = 0.0;
    void'($value$plusargs("wait_passes=%d", forced));
    for (int d = 0; d < DIES; d++) begin
      passes[d] = (forced >= 0) ? forced : passes_ahead(d);
      bound[d] = LATENCY_BOUND + real'(2 * passes[d] * pages_per_group(config_now) * WORDS + FIFO_DEPTH + 1)
                 * 4.0 * CHAN_PERIOD / core_period;
    end

    for (int d = 0; d < DIES; d++) begin
      if (u_chan.latency_count[d] != changes[d]) begin
        fail($sformatf("%s: %0d measured pass changes of die %0d, expected %0d", what,
                       u_chan.latency_count[d], d, changes[d]));
      end
      if (u_chan.latency_max[d] > longest) begin
        longest = u_chan.latency_max[d];
        slowest = d;
      end
      if (u_chan.latency_max[d] / core_period > bound[d]) begin
        fail($sformatf("%s: die %0d waited %0.1f core cycles, bound %0.1f for %0d passes ahead", what,
                       d, u_chan.latency_max[d] / core_period, bound[d], passes[d]));
      end
    end

    for (int count = 0; count <= 2 * DIES_PER_CHANNEL; count++) begin
      int die = -1;
      for (int d = 0; d < DIES; d++) begin
        if (changes[d] > 0 && passes[d] == count
            && (die < 0 || u_chan.latency_max[d] > u_chan.latency_max[die])) die = d;
      end
      if (die >= 0) begin
        $display("%s, dies with %0d passes ahead: longest wait %0.1f core cycles (die %0d), bound %0.1f", what,
                 count, u_chan.latency_max[die] / core_period, die, bound[die]);
      end
    end
    for (int pair = 0; pair < 2; pair++) begin
      int die = -1;
      string kind_name;
      kind_name = pair ? "of a pair" : "with an engine of their own";
      for (int d = 0; d < DIES; d++) begin
        if (changes[d] > 0 && shares_engine(d) == pair
            && (die < 0 || u_chan.latency_max[d] > u_chan.latency_max[die])) die = d;
      end
      if (die >= 0) begin
        $display("%s, dies %s: longest wait %0.1f core cycles (die %0d), bound %0.1f for %0d passes ahead",
                 what, kind_name, u_chan.latency_max[die] / core_period,
                 die, bound[die], passes[die]);
      end
    end
    $display("%s: longest wait from status to next pass %0.2f ns, die %0d", what, longest, slowest);
  endtask

  task automatic longest_wait();
    int changes [DIES];
    int mixed = mixed_channel();
    real longest;
    clear_waits();
    u_chan.delay_min = 0;
    u_chan.delay_max = 0;
    u_bridge.spacing = 1;
    for (int d = 0; d < DIES; d++) plan(d, 1);
    wait_done(150000, "every die busy");
    check_idle("every die busy");
    for (int d = 0; d < DIES; d++) changes[d] = 2;
    check_waits("every die busy", changes, longest);
    $display("FIGURE longest_wait_cycles %0.1f", longest / core_period);

    // On a channel with engines of both kinds the dies of one engine get two groups, so that they
    // stay busy while the pair sends the passes of its two dies in turn.
    if (mixed >= 0) begin
      clear_waits();
      for (int d = 0; d < DIES; d++) changes[d] = 0;
      for (int d = mixed * DIES_PER_CHANNEL; d < (mixed + 1) * DIES_PER_CHANNEL; d++) begin
        plan(d, shares_engine(d) ? 1 : 2);
        changes[d] = shares_engine(d) ? 2 : 5;
      end
      wait_done(250000, "mixed channel");
      check_idle("mixed channel");
      check_waits("mixed channel", changes, longest);
      $display("FIGURE longest_wait_mixed_cycles %0.1f", longest / core_period);
    end
  endtask

  task automatic run_geometry(input geometry_t g, input int first_die, input int dies,
                              input int groups, input string what);
    realtime start;
    longint words;
    configure(g);
    for (int i = 0; i < dies; i++) plan((first_die + 7 * i) % DIES, groups);
    start = $realtime;
    words = u_chan.words_delivered;
    wait_done(200000, what);
    $display("%s: %0d words in %0.0f ns, %0.2f core cycles per word", what,
             u_chan.words_delivered - words, $realtime - start,
             ($realtime - start) / core_period / real'(u_chan.words_delivered - words));
    check_idle(what);
  endtask

  task automatic run_geometry_set();
    check_reset_registers(0, "after power-on");
    u_chan.delay_max = 30;
    run_geometry(geometry(4, 1, 2, 1, 3), 1, 5, 2, "QLC, one plane, two strings");
    u_chan.burst_after_fine = 5;
    run_geometry(geometry(4, 2, 1, 1, 2), 9, 3, 1, "QLC, two planes, one string");
    expect_counters(0, 0, 0, u_chan.strays_burst, 0, "geometries");
    u_chan.burst_after_fine = 0;
    run_backpressure();
    expect_counters(0, 0, 0, u_chan.strays_burst, 0, "back-pressure");
  endtask

  // three dies reserve 45 slots while a page of a fourth stands first in the bridge, and once the
  // three blocks are in, that page is offered against its low admission bit
  task automatic run_strings4();
    realtime start;
    longint words;
    check_reset_registers(0, "after power-on");
    u_chan.delay_max = 20;
    configure(geometry(3, 1, 4, 1, 5));
    plan(0, 4);
    plan(6, 4);
    plan(12, 4);
    `UNTIL(held(0) > 0 && held(6) > 0 && held(12) > 0)
    u_bridge.prefer = 18;
    plan(18, 4);
    start = $realtime;
    words = u_chan.words_delivered;
    `UNTIL(u_bridge.accepted[0] == 12 && u_bridge.accepted[6] == 12 && u_bridge.accepted[12] == 12)
    #500;
    if (fill_admit[18]) fail("four strings: die 18 admitted while three dies reserve 45 slots");
    if (u_bridge.accepted[18] != 0) fail("four strings: a page of die 18 was filled");
    u_bridge.force_die = 18;
    `UNTIL_EDGE(fab_clk, u_bridge.active && u_bridge.die == 18)
    #500;
    if (!fill_admit[18] && (u_bridge.beats_taken > 2 || fill_ready)) begin
      fail($sformatf("four strings: %0d beats of die 18 taken while it was not admitted",
                     u_bridge.beats_taken));
    end
    `UNTIL(u_chan.next[0] == expected_passes(0) || u_chan.next[6] == expected_passes(6)
           || u_chan.next[12] == expected_passes(12))
    $display("FIGURE strings4_cycles_per_word %0.2f",
             ($realtime - start) / core_period / real'(u_chan.words_delivered - words));
    `UNTIL(u_chan.next[18] >= 1)
    for (int d = 0; d < dies_total; d += 6) begin
      if (d != 18 && u_chan.next[d] < expected_passes(d)) `UNTIL(u_chan.next[d] == expected_passes(d))
    end
    expect_counters(0, 0, 0, 0, 0, "four strings");
  endtask

  // TLC on two planes with random ready on every channel and random gaps between fill beats
  task automatic run_backpressure();
    configure(geometry(3, 2, 1, 1, 2));
    u_chan.delay_min = 0;
    u_chan.delay_max = 60;
    u_bridge.gap_percent = 20;
    for (int c = 0; c < CHANNELS; c++) u_chan.ready_percent[c] = 45 + 12 * c;
    for (int c = 0; c < CHANNELS; c++) plan(7 * c + 2, 1);
    wait_done(200000, "back-pressure");
    check_idle("back-pressure");
    u_bridge.gap_percent = 0;
    for (int c = 0; c < CHANNELS; c++) u_chan.ready_percent[c] = 100;
  endtask

  task automatic inject_into_next_page(input logic [47:0] item);
    u_bridge.hold = 1;
    `UNTIL_EDGE(fab_clk, !u_bridge.active && !u_bridge.tail_pending)
    repeat (20) @(posedge fab_clk);
    write_reg(ADDR_ERR_INJECT, 32'(item[20:0]));
    u_bridge.mark_taken = 0;
    u_bridge.mark_next = 1;
    u_bridge.hold = 0;
    `UNTIL_EDGE(fab_clk, u_bridge.mark_taken)
    u_chan.add_injection(u_bridge.marked_die, u_bridge.marked_group, u_bridge.marked_page,
                         item[39:32], item[47:40]);
    `UNTIL_EDGE(fab_clk, u_bridge.beats_taken > 8 || !u_bridge.active)
    #50;
    expect_reg(ADDR_ERR_INJECT, 32'd0, 32'h0010_0000, "ERR_INJECT armed after the injected beat");
  endtask

  task automatic run_failure();
    logic [47:0] cases [16];
    logic [15:0] stale;
    logic [31:0] value;
    int corrected = 0;
    int uncorrectable = 0;
    int deep [2] = '{19, 22};
    check_reset_registers(0, "after power-on");
    for (int i = 0; i < 16; i++) cases[i] = '1;
    $readmemh("tests/cases/secded.hex", cases);
    configure(geometry(3, 1, 1, 1, 2));
    u_chan.delay_max = 20;
    u_chan.fail_at[0] = 1;
    u_chan.fail_at[2] = 0;
    u_chan.fail_at[8] = 0;
    plan(0, 1);
    plan(2, 1);
    plan(8, 1);
    plan(14, 2);
    plan(21, 1);

    // error injection into the next page written
    for (int i = 0; i < 16 && cases[i] != '1; i++) inject_into_next_page(cases[i]);

    // halt and resume
    `UNTIL(u_chan.is_halted(0))
    stale = u_chan.last_status[0];
    #300;
    expect_reg(ADDR_HALTED, 32'h1, 32'h1, "HALTED after a failed middle pass");
    expect_reg(ADDR_DIE_STATE, {15'd0, 8'd0, 2'(MIDDLE), 1'b1, 6'(held(0))}, DIE_STATE_MASK,
               "DIE_STATE(0) after a failed middle pass");
    if (fill_admit[0]) fail("halted die 0 still admitted");
    u_chan.send_stray(0, stale);
    #1000;
    resume(0);
    u_chan.send_stray(0, stale);

    // halt and flush, with die 2 halted beside die 8 until the end of the run
    `UNTIL(u_chan.is_halted(8))
    `UNTIL(u_chan.is_halted(2))
    #300;
    expect_reg(ADDR_DIE_STATE + 16'd32, {15'd0, 8'd0, 2'(COARSE), 1'b1, 6'(held(8))},
               DIE_STATE_MASK, "DIE_STATE(8) after a failed coarse pass");
    flush(8);
    expect_reg(ADDR_HALTED, 32'h4, 32'h4, "HALTED(2) after the flush of die 8");
    expect_reg(ADDR_DIE_STATE + 16'd8, {15'd0, 8'd0, 2'(COARSE), 1'b1, 6'(held(2))},
               DIE_STATE_MASK, "DIE_STATE(2) after the flush of die 8");
    #300;
    expect_reg(ADDR_DIE_STATE + 16'd32, 32'd0, 32'h7F, "DIE_STATE(8) after the flush");
    expect_reg(ADDR_HALTED, 32'h0, 32'h100, "HALTED after the flush");
    plan(8, 1);

    // commands refused: die not halted, and a flush while a page of the die is filled
    die_command(7, CMD_RESUME);
    expect_status(32'h08, 32'h30, "resume of a die not halted");
    die_command(7, CMD_FLUSH);
    expect_status(32'h08, 32'h30, "flush of a die not halted");
    u_bridge.slow_die = 12;
    u_bridge.slow_spacing = 10;
    u_chan.fail_at[12] = 0;
    u_chan.held_die = 12;
    plan(12, 2);
    `UNTIL(u_chan.pending_of(12) > 0)
    `UNTIL_EDGE(fab_clk, u_bridge.active && u_bridge.die == 12 && u_bridge.beat >= 8)
    u_chan.release_held();
    `UNTIL_EDGE(chan_clk, u_chan.is_halted(12))
    #100;
    if (!(u_bridge.active && u_bridge.die == 12 && u_bridge.beat < 100)) begin
      fail("flush while filling: the page of die 12 ended before the flush could be tried");
    end
    die_command(12, CMD_FLUSH);
    expect_status(32'h08, 32'h30, "flush while a page of the die is filled");
    expect_reg(ADDR_HALTED, 32'h1000, 32'h1000, "HALTED after a refused flush");
    `UNTIL(!(u_bridge.active && u_bridge.die == 12))
    #300;
    expect_reg(ADDR_DIE_STATE + 16'd48, {15'd0, 8'd0, 2'(COARSE), 1'b1, 6'(held(12))},
               DIE_STATE_MASK, "DIE_STATE(12) with the page completed after the halt");
    u_chan.held_die = -1;
    u_bridge.slow_die = -1;
    flush(12);
    expect_status(32'h00, 32'h30, "flush of die 12 after its page");
    plan(12, 1);
    expect_reg(ADDR_HALTED, 32'h4, 32'h4, "HALTED(2) after the commands for dies 7 and 12");
    flush(2);

    wait_done(200000, "failures");
    check_idle("failures");
    for (int i = 0; i < u_chan.injections; i++) begin
      if (u_chan.injected_uncorrectable[i] != 0) uncorrectable += u_chan.injected_reads[i];
      else if (u_chan.injected_corrected[i] != 0) corrected += u_chan.injected_reads[i];
      $display("injected word %0d: die %0d group %0d page %0d, read %0d times", i,
               u_chan.injected_die[i], u_chan.injected_group[i], u_chan.injected_page[i],
               u_chan.injected_reads[i]);
    end
    if (corrected == 0 || uncorrectable == 0) fail("error injection: no word was read back");
    expect_counters(0, corrected, uncorrectable, 2, 0, "failures");
    expect_status(32'h30, 32'h00, "failures");

    // Later in a block of two strings and two word lines, die 19 fails C1, the second string of
    // word line 0, and die 22 fails C3, after the first middle and fine passes.
    configure(geometry(3, 1, 2, 2, 3));
    u_chan.fail_at[19] = 1;
    u_chan.fail_at[22] = 5;
    plan(19, 2);
    plan(22, 4);
    foreach (deep[i]) begin
      int d = deep[i];
      `UNTIL(u_chan.is_halted(d))
      `UNTIL(!(u_bridge.active && u_bridge.die == d))
      #300;
      expect_reg(ADDR_DIE_STATE + 16'(4 * d), {15'd0, 8'(u_chan.order_group(u_chan.next[d])),
                 u_chan.order_pass(u_chan.next[d]), 1'b1, 6'(held(d))}, DIE_STATE_MASK,
                 $sformatf("DIE_STATE(%0d) after a failed %s", d, u_chan.expected_name(d)));
      flush(d);
    end
    wait_done(100000, "failures later in a block");
    check_idle("failures later in a block");
    expect_counters(0, corrected, uncorrectable, 2, 0, "failures later in a block");
    expect_status(32'h00, 32'h00, "failures later in a block");
  endtask

  function automatic int halted_die(bit handled [DIES]);
    for (int d = 0; d < dies_total; d++) begin
      if (!handled[d] && u_chan.is_halted(d)) return d;
    end
    return -1;
  endfunction

  // every die fails its first coarse pass, during a channel reset, and is flushed or resumed
  task automatic run_halts();
    bit handled [DIES];
    int count = 0;
    logic [31:0] halted_before;
    logic [31:0] halted_after;
    check_reset_registers(0, "after power-on");
    configure(geometry(3, 1, 1, 1, 2));
    u_chan.delay_max = 10;
    for (int d = 0; d < DIES; d++) begin
      handled[d] = 0;
      u_chan.fail_at[d] = 0;
      plan(d, 1);
    end
    `UNTIL(u_chan.delivering(0) && u_chan.delivering(1))
    #800;
    pulse(0, 0, 1, 0);
    while (count < DIES) begin
      int d;
      d = halted_die(handled);
      if (d < 0) begin
        #50;
        continue;
      end
      #200;
      read_reg(ADDR_HALTED, halted_before);
      compare(ADDR_HALTED, halted_before, 32'(1) << d, 32'(1) << d,
              $sformatf("HALTED for die %0d", d));
      expect_reg(ADDR_DIE_STATE + 16'(4 * d), {15'd0, 8'd0, 2'(COARSE), 1'b1, 6'(held(d))},
                 DIE_STATE_MASK, $sformatf("DIE_STATE(%0d) after a failed coarse pass", d));

      // dies 0 and 1, which share an engine at 12 engines, and die 15 are resumed
      if (d <= 1 || d == 15) resume(d);
      else flush(d);

      // the command clears the die's own bit and no other
      read_reg(ADDR_HALTED, halted_after);
      halted_before &= 32'h00FF_FFFF;
      halted_after &= 32'h00FF_FFFF;
      if (halted_after[d] || (halted_before & ~halted_after & ~(32'(1) << d)) != 0) begin
        fail($sformatf("HALTED %06h after the %s of die %0d, %06h before", halted_after,
                       (d <= 1 || d == 15) ? "resume" : "flush", d, halted_before));
      end
      handled[d] = 1;
      count++;
    end
    wait_done(100000, "halts");
    check_idle("halts");
    answer_held_beside_others();
    short_die_reservation();
    expect_counters(0, 0, 0, 0, 0, "halts");
    expect_reg(ADDR_STATUS, 32'd0, STATUS_MASK, "halts: STATUS");
  endtask

  // Die 5 fails its first coarse pass and the controller holds the answer while dies 1 and 17 go
  // through all their passes with random ready on their channels, the answers of die 1 passing the
  // held one. Die 5 must wait for its own answer, and is flushed once it has it.
  task automatic answer_held_beside_others();
    configure(geometry(3, 1, 1, 1, 2));
    u_chan.delay_max = 10;
    u_chan.fail_at[5] = u_chan.next[5];
    u_chan.held_die = 5;
    u_chan.pass_held = 1;
    plan(5, 1);
    `UNTIL(u_chan.pending_of(5) > 0)
    u_chan.ready_percent[0] = 50;
    u_chan.ready_percent[2] = 65;
    plan(1, 1);
    plan(17, 1);
    `UNTIL(u_chan.next[1] == expected_passes(1) && u_chan.next[17] == expected_passes(17))
    for (int c = 0; c < CHANNELS; c++) u_chan.ready_percent[c] = 100;
    #300;
    expect_reg(ADDR_HALTED, 32'd0, 32'(1) << 5, "HALTED with the answer of die 5 held");
    u_chan.held_die = -1;
    u_chan.pass_held = 0;
    u_chan.release_held();
    `UNTIL(u_chan.is_halted(5))
    #300;
    flush(5);
    wait_done(60000, "answer held beside others");
    check_idle("answer held beside others");
  endtask

  // Eight dies hold slots at a window of three, seven with two groups and die 10 with one, while
  // every answer is held. The three free slots are all die 10's reservation, so none is left for
  // a third group of the seven. The answers then fail and the dies are flushed.
  task automatic short_die_reservation();
    int dies [8] = '{1, 4, 7, 10, 13, 16, 19, 22};
    longint checks;
    configure(geometry(3, 1, 1, 1, 3));
    u_chan.hold_all = 1;
    foreach (dies[i]) begin
      u_chan.fail_at[dies[i]] = u_chan.next[dies[i]];
      plan(dies[i], dies[i] == 10 ? 1 : 2);
    end
    foreach (dies[i]) `UNTIL(u_chan.pending_of(dies[i]) > 0)
    `UNTIL(u_bridge.remaining() == 0 && u_bridge.idle())
    checks = admit_checks;
    #2000;
    if (admit_checks == checks) fail("reservation: no admission check while eight dies held slots");
    expect_reg(ADDR_OCCUPANCY, 32'h0803, OCCUPANCY_MASK, "OCCUPANCY with eight dies holding");
    u_chan.hold_all = 0;
    u_chan.release_held();
    foreach (dies[i]) begin
      `UNTIL(u_chan.is_halted(dies[i]))
      #300;
      flush(dies[i]);
    end
    wait_done(60000, "short die reservation");
    check_idle("short die reservation");
  endtask

  task automatic play_config_writes();
    logic [63:0] ops [600];
    logic [31:0] value;
    int count = 0;
    for (int i = 0; i < 600; i++) ops[i] = '1;
    $readmemh("tests/cases/config_writes.hex", ops);
    for (int i = 0; i < 600 && ops[i] != '1; i++) begin
      logic [15:0] address;
      logic [31:0] data;
      address = ops[i][55:40];
      data = ops[i][31:0];
      if (ops[i][63:60] == 4'd0) begin
        write_reg(address, data);
        read_reg(ADDR_STATUS, value);
        if (value[0] != ops[i][56]) begin
          fail($sformatf("write %08h to %04h: STATUS[0] %0d, the model gives %0d", data, address,
                         value[0], ops[i][56]));
        end
        if (value[0]) write_reg(ADDR_STATUS, 32'h1);
      end else begin
        expect_reg(address, data, address == ADDR_GEOMETRY ? GEOMETRY_MASK : WINDOW_MASK,
                   $sformatf("configuration step %0d", i));
      end
      count++;
    end
    if (count == 0) fail("no configuration steps read");
    $display("configuration writes: %0d steps", count);
    config_now = GEOMETRY_DEFAULT;
  endtask

  task automatic refused_in_traffic(input logic [15:0] first_address, input logic [31:0] first_data,
                                    input logic [15:0] second_address,
                                    input logic [31:0] second_data);
    int holder = -1;
    for (int d = 0; d < DIES; d++) if (held(d) > 0) holder = d;
    if (holder < 0) fail("writes in traffic: no die holds a slot");
    write_reg(first_address, first_data);
    expect_status(32'h01, 32'h3C, "first write while a die holds slots");
    write_reg(second_address, second_data);
    expect_status(32'h01, 32'h3C, "second write while a die holds slots");
    if (held(holder) == 0) fail("writes in traffic: the die let go of its slots during the test");
    expect_reg(ADDR_GEOMETRY, geometry_word(config_now), GEOMETRY_MASK, "GEOMETRY after refusals");
    expect_reg(ADDR_WINDOW, 32'(config_now.window), WINDOW_MASK, "WINDOW after refusals");
  endtask

  task automatic run_registers();
    logic [31:0] raised;
    logic [31:0] wider;
    logic [15:0] early;
    logic [31:0] tags;
    u_host.skew_max = 5.0;
    check_reset_registers(1, "after power-on");
    play_config_writes();

    // read-only and unmapped addresses ignore writes
    write_reg(ADDR_ID, 32'hFFFF_FFFF);
    write_reg(ADDR_LOST_PAGES, 32'hFFFF_FFFF);
    write_reg(ADDR_OCCUPANCY, 32'h0);
    write_reg(ADDR_HALTED, 32'hFFFF_FFFF);
    write_reg(ADDR_DIE_STATE + 16'd12, 32'hFFFF_FFFF);
    write_reg(16'h0038, 32'hFFFF_FFFF);
    write_reg(16'h00FC, 32'hFFFF_FFFF);
    write_reg(16'h8000, 32'hFFFF_FFFF);
    check_reset_registers(0, "after writes to read-only addresses");
    expect_reg(16'h0038, 32'd0, '1, "unmapped 0038");
    hold_fields();
    expect_reg(16'h00FC, 32'd0, '1, "unmapped 00FC");
    expect_reg(16'h0160, 32'd0, '1, "unmapped 0160");
    expect_reg(16'h8000, 32'd0, '1, "unmapped 8000");
    write_reg(ADDR_ERR_INJECT, 32'h000C_4A05);
    expect_reg(ADDR_ERR_INJECT, 32'h000C_4A05, 32'h001F_FFFF, "ERR_INJECT read back");
    write_reg(ADDR_ERR_INJECT, 32'd0);
    expect_reg(ADDR_ERR_INJECT, 32'd0, 32'h001F_FFFF, "ERR_INJECT cleared");
    write_reg(ADDR_DIE_CMD, {22'd0, CMD_RESUME, 3'd0, 5'd3});
    expect_reg(ADDR_STATUS, 32'h08, STATUS_MASK, "resume of a die not halted");
    write_reg(ADDR_STATUS, 32'h37);
    expect_reg(ADDR_STATUS, 32'h08, STATUS_MASK, "STATUS after clearing other bits");
    write_reg(ADDR_DIE_CMD, {22'd0, CMD_FLUSH, 3'd0, 5'd3});
    write_reg(ADDR_STATUS, 32'h08);
    expect_reg(ADDR_STATUS, 32'h00, STATUS_MASK, "STATUS after clearing");

    // traffic with refused configuration writes, tag errors and stray status words
    configure(geometry(3, 1, 1, 1, 2));
    u_chan.delay_max = 30;
    u_bridge.corrupt_die = 6;
    plan(0, 1);
    plan(6, 1);
    plan(12, 1);
    plan(18, 1);
    `UNTIL(held(0) > 0 && held(6) > 0)
    #100;
    expect_count(ADDR_TAG_ERRORS, 1, 128, "TAG_ERRORS after a page with a wrong page field");
    read_reg(ADDR_TAG_ERRORS, tags);
    raised = geometry_word(geometry(3, 1, 1, 3, 2));
    wider = 32'd3;
    refused_in_traffic(ADDR_GEOMETRY, raised, ADDR_WINDOW, wider);
    refused_in_traffic(ADDR_WINDOW, wider, ADDR_GEOMETRY, raised);
    refused_in_traffic(ADDR_GEOMETRY, geometry_word(config_now), ADDR_WINDOW, 32'd2);
    refused_in_traffic(ADDR_WINDOW, 32'd2, ADDR_GEOMETRY, GEOMETRY_RESET);
    hold_taken_in_traffic();
    u_bridge.strays = 1;
    `UNTIL(u_bridge.stray_pages == 1 && !u_bridge.active)
    #100;
    expect_count(ADDR_TAG_ERRORS, int'(tags[15:0]) + 1, int'(tags[15:0]) + 128,
                 "TAG_ERRORS after a page of die 24 to 31");
    u_chan.send_stray(0, {2'b11, 1'b0, 1'b0, 1'b0, 4'd0, 3'd0, 2'd0, 3'd5});
    `UNTIL(u_chan.receiving(0) && u_chan.page[0] == 1)
    early = u_chan.status_of(0);
    u_chan.send_stray(0, early);
    for (int c = 0; c < CHANNELS; c++) begin
      for (int k = 0; k < 10; k++) u_chan.send_stray(c, {2'(k), 6'd0, 4'(k), 3'd0, 2'(k), 3'd5});
    end

    // rst_reg_n alone during a read, then a read raised in reset
    u_host.start(0, ADDR_OCCUPANCY, '0, 1);
    fork
      begin
        repeat (3) @(posedge reg_clk);
        #3.0;
        pulse_with_read(0, 1, geometry_word(config_now), GEOMETRY_MASK, "rst_reg_n in traffic");
      end
    join
    expect_reg(ADDR_WINDOW, 32'd2, WINDOW_MASK, "WINDOW after rst_reg_n");

    wait_done(100000, "registers");
    check_idle("registers");
    expect_count(ADDR_UNMATCHED, 42, 42, "UNMATCHED_STATUS");
    expect_count(ADDR_LOST_PAGES, 0, 0, "LOST_PAGES");
    expect_status(32'h14, 32'h00, "registers");
    expect_reg(ADDR_STATUS, 32'h00, STATUS_MASK, "STATUS after clearing");
  endtask

  // rst_chan_n at a chosen beat of a delivery on channel 0
  task automatic run_reset_chan();
    int points [24] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17, 127, 511, 512,
                        513, -1, -2};
    int dies [8] = '{2, 3, 8, 9, 14, 15, 20, 21};
    int lower;
    check_reset_registers(0, "after power-on");
    configure(geometry(3, 1, 1, 1, 2));
    u_chan.stray_after_reset = 1;
    u_chan.delay_min = 10;
    u_chan.delay_max = 30;
    plan_at_reset(dies);
    foreach (points[i]) begin
      int point;
      point = points[i];
      for (int c = 0; c < CHANNELS; c++) u_chan.ready_percent[c] = (i % 2) ? 100 : 45;
      if (u_chan.next[2] >= expected_passes(2) && u_chan.next[3] >= expected_passes(3)) begin
        plan(2, 1);
        plan(3, 1);
      end
      if (point >= 0) begin
        `UNTIL_EDGE(chan_clk, u_chan.delivering(0) && u_chan.beats_in_delivery[0] >= point)
      end else if (point == -1) begin
        `UNTIL_EDGE(chan_clk, u_chan.answering(0))
      end else begin
        longint seen;
        seen = u_chan.last_handover_cycle;
        `UNTIL_EDGE(chan_clk, u_chan.last_handover_cycle != seen)
      end
      #($urandom_range(2499) / 1000.0);
      pulse(0, 0, 1, 0);
      #($urandom_range(300, 100));
    end

    // one core cycle later each time, so that the reset meets a grant in every cycle of its cadence
    for (int c = 0; c < CHANNELS; c++) u_chan.ready_percent[c] = 100;
    for (int k = 0; k < 14; k++) begin
      if (u_chan.next[2] >= expected_passes(2) && u_chan.next[3] >= expected_passes(3)) begin
        plan(2, 1);
        plan(3, 1);
      end
      `UNTIL_EDGE(chan_clk, u_chan.delivering(0) && u_chan.beats_in_delivery[0] >= 48)
      @(posedge core_clk);
      repeat (k) @(posedge core_clk);
      #0.2;
      pulse(0, 0, 1, 0);
      #($urandom_range(300, 100));
    end
    wait_done(200000, "channel resets");
    check_idle("channel resets");
    failure_held_over_two_resets();
    reset_before_credit('{0, 1, 6, 7, 12, 13, 18, 19});
    reset_before_credit('{4, 5, 10, 11, 16, 17, 22, 23});
    reset_before_credit(dies);
    reissue_order();
    lower = u_chan.strays_safe;
    expect_count(ADDR_UNMATCHED, lower, lower + u_chan.strays_unsafe + u_chan.answers_at_risk,
                 "UNMATCHED_STATUS after status words offered in reset");
    expect_counters(0, 0, 0, -1, 0, "channel resets");
  endtask

  // The groups of the dies are filled while rst_chan_n is held, so that their passes start together
  // in the second core cycle after the core sees the channel out of reset. A second reset is raised
  // in exactly that cycle and meets every engine before its first link read.
  task automatic plan_at_reset(input int dies [8]);
    int filled [DIES];
    int started [DIES];
    realtime start;
    assert_resets(0, 0, 1, 0);
    foreach (dies[i]) filled[dies[i]] = u_bridge.accepted[dies[i]] + pages_per_group(config_now);
    foreach (dies[i]) plan(dies[i], 1);
    foreach (dies[i]) `UNTIL(u_bridge.accepted[dies[i]] >= filled[dies[i]])
    #200;
    @(posedge core_clk);
    #0.2;
    release_resets(0, 0, 1, 0);
    repeat (3) @(posedge core_clk);
    #0.2;
    foreach (dies[i]) started[dies[i]] = u_chan.deliveries[dies[i]];
    assert_resets(0, 0, 1, 0);
    #40.0;
    release_resets(0, 0, 1, 0);
    start = $realtime;
    foreach (dies[i]) begin
      while (u_chan.deliveries[dies[i]] == started[dies[i]] && $realtime - start < 20000.0) #20.0;
      if (u_chan.deliveries[dies[i]] == started[dies[i]]) begin
        fail($sformatf("die %0d sent nothing after a channel reset in the first cycle of its pass",
                       dies[i]));
      end
    end
  endtask

  // A second channel reset 5 ns after the first ends meets every outstanding pass again in its
  // first cycles, before the channel side can return a credit. No word of the issued pass has then
  // been granted, so the pass must keep the delivery number toggled by the first reset. The
  // controller fails the middle pass that follows, and the die is flushed to keep the run short.
  task automatic reset_before_credit(input int dies [8]);
    bit number [DIES];
    u_chan.stray_after_reset = 0;
    u_chan.delay_max = 10;
    u_chan.hold_all = 1;
    plan_at_reset(dies);
    foreach (dies[i]) `UNTIL(u_chan.pending_of(dies[i]) > 0)
    foreach (dies[i]) number[dies[i]] = !u_chan.delivery[dies[i]];
    u_chan.hold_all = 0;
    pulse(0, 0, 1, 0);
    #5.0;
    pulse(0, 0, 1, 0);
    foreach (dies[i]) begin
      u_chan.delivery[dies[i]] = number[dies[i]];
      u_chan.delivery_known[dies[i]] = 1;
      u_chan.fail_at[dies[i]] = u_chan.next[dies[i]] + 1;
    end
    foreach (dies[i]) begin
      `UNTIL(u_chan.is_halted(dies[i]))
      #300;
      flush(dies[i]);
    end
    wait_done(60000, "reset before a credit");
    check_idle("reset before a credit");
  endtask

  // Die 17 starts its coarse pass before die 16, so its pass is the older, and rst_chan_n comes while
  // both are outstanding. Both passes are then issued again together, which makes die 16's the
  // older, and its first word must lead on channel 2. Where the two dies share an engine, die 16
  // takes the pointer first for the same reason, as the die that did not take it last. Both
  // passes fail and the dies are flushed.
  task automatic reissue_order();
    int started [2];
    u_chan.delay_max = 10;
    plan(17, 1);
    `UNTIL(u_chan.receiving(17))
    plan(16, 1);
    `UNTIL(u_bridge.planned[16] == 0 && !u_bridge.active && !u_bridge.tail_pending)
    #200;
    if (!u_chan.receiving(17)) fail("reissue order: die 17 finished its pass before the channel reset");
    started[0] = u_chan.deliveries[16];
    started[1] = u_chan.deliveries[17];
    pulse(0, 0, 1, 0);
    u_chan.fail_at[16] = u_chan.next[16];
    u_chan.fail_at[17] = u_chan.next[17];
    `UNTIL(u_chan.deliveries[16] != started[0] || u_chan.deliveries[17] != started[1])
    if (u_chan.deliveries[16] == started[0]) begin
      fail("reissue order: die 17 led channel 2 after the reset, ahead of the pass of die 16 issued with it");
    end
    `UNTIL(u_chan.is_halted(16) && u_chan.is_halted(17))
    #300;
    flush(16);
    flush(17);
    wait_done(60000, "reissue order");
    check_idle("reissue order");
  endtask

  // Die 1 fails C(0,0) and the controller holds the answer while two channel resets bring the
  // delivery number back to 0. The answer is given while the new delivery waits in the channel FIFO,
  // before the controller has taken a word of it, so it must be dropped.
  task automatic failure_held_over_two_resets();
    int d = 1;
    int kept;
    logic [31:0] unmatched;
    u_chan.stray_after_reset = 0;
    u_chan.keep_held = 1;
    u_chan.delay_max = 10;
    u_chan.fail_at[d] = 0;
    u_chan.held_die = d;
    plan(d, 1);
    `UNTIL(u_chan.pending_of(d) > 0)
    u_chan.held_die = -1;
    kept = u_chan.answers_kept;
    read_reg(ADDR_UNMATCHED, unmatched);
    u_chan.ready_percent[0] = 0;
    for (int i = 0; i < 2; i++) begin
      #200;
      pulse(0, 0, 1, 0);
      `UNTIL_EDGE(chan_clk, chan_valid[0])
    end
    #300;
    if (u_chan.answers_kept != kept + 2) fail("delivery wrap: the failed answer was not kept");
    if (u_chan.deliveries[d] != 1) fail("delivery wrap: the controller took a word too early");
    u_chan.release_held();
    `UNTIL(u_chan.pending_count() == 0)
    #300;
    expect_reg(ADDR_HALTED, 32'd0, 32'(1) << d, "delivery wrap: HALTED after the held failure");
    expect_count(ADDR_UNMATCHED, int'(unmatched[15:0]) + 1, int'(unmatched[15:0]) + 1,
                 "delivery wrap: UNMATCHED_STATUS");
    u_chan.ready_percent[0] = 100;
    wait_done(60000, "delivery wrap");
    check_idle("delivery wrap");
    if (u_chan.next[d] != expected_passes(d)) fail("delivery wrap: die 1 did not finish its passes");
    u_chan.keep_held = 0;
  endtask

  // fill and core resets at chosen beats of a page

  task automatic fill_reset_at(input int d, input int beat, input int phase, input bit core,
                               input bit fab);
    logic [31:0] lost_before;
    logic [31:0] lost_after;
    logic [31:0] tags_before;
    logic [31:0] tags_after;
    int abandons;
    read_reg(ADDR_LOST_PAGES, lost_before);
    read_reg(ADDR_TAG_ERRORS, tags_before);
    u_bridge.hold = 1;
    `UNTIL_EDGE(fab_clk, !u_bridge.active && !u_bridge.tail_pending)
    repeat (20) @(posedge fab_clk);
    u_bridge.prefer = d;
    plan(d, 1);
    u_bridge.hold = 0;
    `UNTIL_EDGE(fab_clk, u_bridge.active && u_bridge.die == d && !u_bridge.tail
                         && u_bridge.beats_taken >= beat + 1)
    repeat (phase) @(posedge core_clk);
    #0.213;
    abandons = u_bridge.abandons;
    pulse(core, fab, 0, 0);
    if (core) begin
      u_bridge.prefer = -1;
      return;
    end
    `UNTIL(u_bridge.accepted[d] > 0 || u_bridge.planned[d] == 0)
    #200;
    abandons = u_bridge.abandons - abandons;
    read_reg(ADDR_LOST_PAGES, lost_after);
    read_reg(ADDR_TAG_ERRORS, tags_after);
    if (tags_after != tags_before) begin
      fail($sformatf("rst_fab_n at beat %0d of die %0d: TAG_ERRORS from %0d to %0d", beat, d,
                     tags_before, tags_after));
    end
    if (lost_after != lost_before + abandons) begin
      fail($sformatf("rst_fab_n at beat %0d of die %0d: LOST_PAGES from %0d to %0d with %0d page abandoned",
                     beat, d, lost_before, lost_after, abandons));
    end
    expect_status(abandons > 0 ? 32'h02 : 32'h00, 32'h10, "STATUS after rst_fab_n");
    u_bridge.prefer = -1;
  endtask

  task automatic run_reset_fill();
    check_reset_registers(0, "after power-on");
    configure(geometry(3, 1, 1, 1, 2));
    u_bridge.tail_after_reset = 1;
    u_chan.delay_max = 20;
    plan(6, 2);
    plan(12, 2);
    plan(18, 2);
    for (int i = 0; i < 12; i++) begin
      int d;
      d = (i % 5) + 1 + 6 * ((i / 5) % 4);
      if (d == 6 || d == 12 || d == 18 || groups_planned[d] != 0) continue;
      u_bridge.tail_after_reset = i % 3 != 2;
      fill_reset_at(d, (i * 53 + 11 * (i / 4)) % 127, i % 4, 0, 1);
    end
    wait_done(200000, "fill resets");
    check_idle("fill resets");
    expect_count(ADDR_TAG_ERRORS, 0, 0, "TAG_ERRORS after fill resets");

    // rst_core_n alone and with rst_fab_n, in mid-page and mid-traffic
    for (int i = 0; i < 4; i++) begin
      configure(geometry(3, 1, 1, 1, 2));
      u_chan.stray_after_reset = 1;
      plan(0, 1);
      plan(7, 1);
      plan(14, 1);
      u_bridge.tail_after_reset = i % 2;
      fill_reset_at(21, (i * 41 + 5) % 127, i, 1, i >= 2);
      u_chan.stray_after_reset = 0;
      #300;
      expect_reg(ADDR_GEOMETRY, GEOMETRY_RESET, GEOMETRY_MASK, "GEOMETRY after rst_core_n");
      expect_counters(0, 0, 0, CHANNELS, 0, "after rst_core_n");
      expect_status(32'h10, 32'h00, "after rst_core_n");
      expect_reg(ADDR_OCCUPANCY, 32'h30, OCCUPANCY_MASK, "OCCUPANCY after rst_core_n");
    end
    configure(geometry(3, 1, 1, 1, 2));
    plan(2, 1);
    plan(9, 1);
    wait_done(100000, "after core resets");
    check_idle("after core resets");

    answer_held_over_core_reset(0);
    answer_held_over_core_reset(1);
  endtask

  // The controller holds the answer to C(0,0) of die 0 across rst_core_n. It gives the answer while
  // no pass is in flight, or keeps it until the new C(0,0) starts and then withdraws it.
  task automatic answer_held_over_core_reset(input bit until_new_delivery);
    string what;
    int kept;
    int withdrawn;
    what = until_new_delivery ? "answer held into the next delivery"
                              : "answer given after rst_core_n";
    configure(geometry(3, 1, 1, 1, 2));
    u_chan.stray_after_reset = 0;
    u_chan.keep_held = 1;
    u_chan.held_die = 0;
    plan(0, 1);
    `UNTIL(u_chan.pending_of(0) > 0)
    u_chan.held_die = -1;
    kept = u_chan.answers_kept;
    withdrawn = u_chan.answers_withdrawn;
    #200;
    pulse(1, 0, 0, 0);
    #300;
    if (u_chan.answers_kept != kept + 1) fail({what, ": the held answer was not kept"});
    configure(geometry(3, 1, 1, 1, 2));
    if (!until_new_delivery) begin
      u_chan.release_held();
      `UNTIL(u_chan.held_count() == 0 && u_chan.pending_count() == 0)
      #300;
      expect_reg(ADDR_HALTED, 32'd0, 32'h1, {what, ": HALTED"});
      expect_count(ADDR_UNMATCHED, 1, 1, {what, ": UNMATCHED_STATUS"});
      expect_status(32'h10, 32'h00, what);
    end
    plan(0, 1);
    wait_done(60000, what);
    check_idle(what);
    if (until_new_delivery && u_chan.answers_withdrawn != withdrawn + 1) begin
      fail({what, ": the held answer was not withdrawn"});
    end
    if (u_chan.next[0] != expected_passes(0)) fail({what, ": die 0 did not finish its passes"});
    expect_counters(0, 0, 0, until_new_delivery ? 0 : 1, 0, what);
    u_chan.keep_held = 0;
  endtask

  task automatic run_reset_all();
    int dies [8] = '{0, 1, 6, 7, 12, 13, 18, 19};
    check_reset_registers(1, "after a minimum power-on reset from a random state");
    #200;
    if (fill_admit != '1) fail($sformatf("fill_admit_o %06h after reset", fill_admit));
    configure(geometry(3, 1, 1, 1, 2));
    u_chan.delay_max = 30;
    foreach (dies[i]) plan(dies[i], 1);
    #1500;

    // rst_reg_n alone in each cycle of a register access, with a read raised in the reset
    for (int k = 0; k < 6; k++) begin
      u_host.start(0, ADDR_OCCUPANCY, '0, 1);
      repeat (k) @(posedge reg_clk);
      #3.0;
      pulse_with_read(0, 1, geometry_word(config_now), GEOMETRY_MASK,
                      $sformatf("rst_reg_n alone, %0d cycles into an access", k));
    end
    #500;
    pulse(0, 0, 1, 0);
    #1000;
    u_bridge.tail_after_reset = 1;
    fill_reset_at(23, 60, 1, 0, 1);
    wait_done(200000, "each reset alone");
    check_idle("each reset alone");

    // every reset together, released in several orders, each time in traffic
    for (int order = 0; order < 4; order++) begin
      configure(geometry(3, 1, 1, 1, 2));
      foreach (dies[i]) plan(dies[i], 1);
      #(1500 + 700 * order);
      u_chan.stray_after_reset = 0;
      assert_resets(1, 1, 1, 1);
      #40.0;
      case (order)
        0: release_resets(1, 1, 1, 1);
        1: begin
          release_resets(0, 1, 1, 1);
          #7.3;
          release_resets(1, 0, 0, 0);
        end
        2: begin
          release_resets(1, 0, 0, 0);
          #3.1;
          release_resets(0, 0, 1, 0);
          #11.0;
          release_resets(0, 1, 0, 1);
        end
        default: begin
          release_resets(0, 0, 0, 1);
          #13.0;
          release_resets(0, 1, 0, 0);
          #2.2;
          release_resets(1, 0, 1, 0);
        end
      endcase
      #200;
      check_reset_registers(0, $sformatf("after all resets, release order %0d", order));
    end

    // rst_core_n alone with a register read raised in it
    configure(geometry(3, 1, 1, 1, 2));
    foreach (dies[i]) plan(dies[i], 1);
    #2000;
    pulse_with_read(1, 0, GEOMETRY_RESET, GEOMETRY_MASK, "rst_core_n alone");
    configure(geometry(3, 1, 1, 1, 2));
    foreach (dies[i]) plan(dies[i], 1);
    wait_done(200000, "after the last reset");
    check_idle("after the last reset");
  endtask

  // the held statuses of one channel leave back to back while strays on every channel keep release
  // busy, so the status FIFO of that channel runs full
  task automatic flood_status(input int channel, output int strays);
    longint stalls = status_stalls[channel];
    strays = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      for (int k = 0; k < (c == channel ? 8 : 16); k++) begin
        u_chan.send_stray(c, {2'b10, 6'd0, 4'(k), 3'd0, 2'd3, 3'd7});
        strays++;
      end
    end
    u_chan.release_held();
    `UNTIL(u_chan.pending[channel].size() == 0)
    $display("status flood: stat_ready_o[%0d] low for %0d cycles with a word offered", channel,
             status_stalls[channel] - stalls);
    if (status_stalls[channel] - stalls < 20) begin
      fail($sformatf("status flood: the status FIFO of channel %0d did not fill", channel));
    end
  endtask

  // fine statuses held back and released at chosen offsets from the start of a fill page
  task automatic run_collide();
    int dies [8] = '{4, 5, 10, 11, 16, 17, 22, 23};
    int offset = 0;
    int strays;
    check_reset_registers(0, "after power-on");
    configure(geometry(3, 1, 1, 1, 2));
    u_chan.delay_max = 4;
    u_chan.hold_fine = 1;
    // Four groups a die fill more pages than the 48 slots, so that fill pages are still to come
    // while fine statuses are held. With two, every page was filled before the first fine pass, and
    // no status was ever released against a fill page.
    foreach (dies[i]) plan(dies[i], 4);
    #100;
    while (!finished) begin
      longint seen;
      if (u_chan.held_count() == 0) begin
        #20;
        continue;
      end
      if (u_bridge.remaining() == 0) begin
        u_chan.release_held();
        #20;
        continue;
      end
      u_bridge.spacing = 1 + offset % 3;
      seen = u_bridge.first_taken_cycle;
      for (int t = 0; t < 2000 && u_bridge.first_taken_cycle == seen; t++) @(posedge fab_clk);
      repeat (offset % 12) @(posedge chan_clk);
      u_chan.release_held();
      for (int c = 0; c < CHANNELS; c++) begin
        repeat (3) u_chan.send_stray(c, {2'b10, 6'd0, 4'(offset), 3'd0, 2'd3, 3'd7});
      end
      offset++;
    end
    u_chan.hold_fine = 0;
    $display("collisions: %0d fine statuses released against fill pages", offset);
    check_idle("collisions");
    expect_counters(0, 0, 0, 12 * offset, 0, "collisions");

    // The six fine statuses of channel 3 are held and then sent back to back. Where a die has an
    // engine of its own beside pairs on the channel, its fine status is held before the pairs'
    // middle statuses are answered, and those must pass it.
    u_chan.hold_fine = 1;
    u_chan.pass_held = 1;
    for (int l = 0; l < DIES_PER_CHANNEL; l++) plan(3 * DIES_PER_CHANNEL + l, 1);
    `UNTIL(u_chan.held_count() == DIES_PER_CHANNEL)
    u_chan.hold_fine = 0;
    u_chan.pass_held = 0;
    flood_status(3, strays);
    wait_done(60000, "status flood");
    check_idle("status flood");
    expect_counters(0, 0, 0, 12 * offset + strays, 0, "status flood");

    // A bank that is written cannot serve a read at the same edge, and the lost read would show as a
    // wrong or repeated word. Fills come every second core cycle, with first beats (descriptor writes)
    // moved one fab cycle per page against the grants of eight dies that read every bank.
    u_chan.delay_max = 4;
    u_bridge.spacing = 1;
    u_bridge.page_gap = 7;
    foreach (dies[i]) plan(dies[i], 2);
    wait_done(100000, "fills against reads");
    u_bridge.page_gap = 0;
    check_idle("fills against reads");
    expect_counters(0, 0, 0, 12 * offset + strays, 0, "fills against reads");
  endtask

  task automatic count_words(input int cycles, output longint words);
    longint earlier [CHANNELS];
    words = u_chan.words_delivered;
    for (int c = 0; c < CHANNELS; c++) earlier[c] = u_chan.words_channel[c];
    repeat (cycles) @(posedge core_clk);
    words = u_chan.words_delivered - words;
    for (int c = 0; c < CHANNELS; c++) begin
      $display("  channel %0d: %0d words", c, u_chan.words_channel[c] - earlier[c]);
    end
  endtask

  task automatic run_workload();
    int dies [8] = '{0, 1, 6, 7, 12, 13, 18, 19};
    realtime start;
    longint words;
    check_reset_registers(0, "after power-on");
    configure(geometry(3, 1, 1, 64, 2));
    u_chan.delay_min = 2;
    u_chan.delay_max = 8;
    u_bridge.spacing = 1;
    foreach (dies[i]) plan(dies[i], 60);
    foreach (dies[i]) `UNTIL(u_bridge.accepted[dies[i]] >= 6)

    // peak fills
    start = $realtime;
    $display("FIGURE workload_window_start_ns %0.1f", start);
    count_words(WORKLOAD_WINDOW, words);
    $display("FIGURE workload_window_end_ns %0.1f", $realtime);
    $display("workload window: %0d core cycles, %0d words", WORKLOAD_WINDOW, words);
    if (words == 0) fail("workload: no word delivered in the window");
    else $display("FIGURE reload_cycles_per_word %0.3f", real'(WORKLOAD_WINDOW) / real'(words));

    // Fill beats one every four fab cycles. The window opens only after SPACED_SETTLE cycles,
    // because the eight dies leave the peak phase in step and first wait together for whole groups
    // that the bridge sends one page per die in turn.
    u_bridge.spacing = 4;
    $display("spaced fills from %0.1f ns, settling:", $realtime);
    count_words(SPACED_SETTLE, words);
    $display("spaced settling: %0d core cycles, %0d words", SPACED_SETTLE, words);
    start = $realtime;
    count_words(SPACED_WINDOW, words);
    $display("spaced window: %0.1f to %0.1f ns, %0d core cycles, %0d words", start, $realtime,
             SPACED_WINDOW, words);
    foreach (dies[i]) begin
      if (u_bridge.planned[dies[i]] == 0) fail($sformatf("workload: die %0d ran out of pages", dies[i]));
    end
    if (words == 0) fail("workload: no word delivered in the spaced window");
    else $display("FIGURE reload_cycles_per_word_spaced %0.3f", real'(SPACED_WINDOW) / real'(words));
  endtask

  // channel hold

  // A write that sets HOLD[c] arms the checks of channel c when the host sees reg_ack_o. A write
  // that clears it disarms them as its request starts, because the clear can act before the
  // acknowledge.
  task automatic write_hold(input logic [31:0] data);
    logic [3:0] value = data[3:0];
    logic [3:0] raised = value & ~hold_now;
    logic [3:0] dropped = hold_now & ~value;
    last_event = $realtime;
    for (int c = 0; c < CHANNELS; c++) begin
      if (dropped[c]) begin
        hold_watch[c] = 0;
        drained_watch[c] = 0;
        for (int d = c * DIES_PER_CHANNEL; d < (c + 1) * DIES_PER_CHANNEL; d++) hold_empty[d] = 0;
      end
    end
    u_host.start(1, ADDR_CHAN_HOLD, data, 1);
    @(u_host.acknowledged);
    hold_now = value;
    hold_ack_at = $realtime;
    for (int c = 0; c < CHANNELS; c++) begin
      if (raised[c]) begin
        hold_watch[c] = 1;
        hold_beats[c] = u_chan.beats_channel[c];
        hold_partial[c] = (u_chan.beat[c] == 0) ? 0 : 4 - u_chan.beat[c];
        for (int d = c * DIES_PER_CHANNEL; d < (c + 1) * DIES_PER_CHANNEL; d++) begin
          hold_empty[d] = held(d) == 0 && !(u_bridge.active && u_bridge.die == d && u_bridge.beats_taken > 0);
        end
      end
    end
    while (!u_host.done) @(posedge host_clk);
    if (!u_host.ok) fail("CHAN_HOLD write did not complete");
    last_event = $realtime;
  endtask

  // unknown bits fail as well, because HOLD has a reset of its own
  function automatic void check_hold(logic [31:0] value, logic [31:0] expected, logic [31:0] mask,
                                     string what);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("%s: CHAN_HOLD %08h, expected %08h", what, value & mask, expected & mask));
    end
  endfunction

  // HOLD must read as written and DRAINED only where HOLD is set. A channel that reads drained may
  // still show the last beat of its last word at the port, and nothing after it.
  task automatic read_hold(output logic [31:0] value, input string what);
    u_host.start(0, ADDR_CHAN_HOLD, '0, 1);
    @(u_host.acknowledged);
    value = u_host.result;
    for (int c = 0; c < CHANNELS; c++) begin
      if (value[8 + c] && hold_now[c] && !drained_watch[c]) begin
        drained_watch[c] = 1;
        drained_beats[c] = u_chan.beats_channel[c];
        drained_partial[c] = u_chan.beat[c] == 3;
        if (u_chan.beat[c] == 1 || u_chan.beat[c] == 2) begin
          fail($sformatf("%s: CHAN_HOLD read DRAINED[%0d] with beat %0d of a word at the port", what,
                         c, u_chan.beat[c]));
        end
      end
    end
    while (!u_host.done) @(posedge host_clk);
    if ((value & ~CHAN_HOLD_MASK) !== 0 || value[3:0] !== hold_now || (value[11:8] & ~value[3:0]) !== 0) begin
      fail($sformatf("%s: CHAN_HOLD %08h with HOLD %01h written", what, value, hold_now));
    end
  endtask

  // the figure counts from reg_ack_o of the hold, other waits from the bench's own start
  task automatic wait_drained(input int c, input real limit_ns, input string what,
                              input realtime since = -1.0);
    logic [31:0] value;
    realtime start = (since < 0.0) ? hold_ack_at : since;
    real cycles;
    value = '0;
    while (!value[8 + c] && $realtime - start < limit_ns) read_hold(value, what);
    if (!value[8 + c]) begin
      fail($sformatf("%s: DRAINED[%0d] still 0 %0.0f ns on", what, c, limit_ns));
      return;
    end
    cycles = ($realtime - start) / core_period;
    last_drain = cycles;
    if (since < 0.0 && cycles > longest_drain) longest_drain = cycles;
    note($sformatf("%s: DRAINED[%0d] read after %0.1f core cycles", what, c, cycles));
  endtask

  // the channel model takes beats at the rising edge
  always @(negedge chan_clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (hold_watch[c]) begin
        longint beats;
        int words;
        beats = u_chan.beats_channel[c] - hold_beats[c];
        words = beats > hold_partial[c] ? int'((beats - hold_partial[c] + 3) / 4) : 0;
        if (int'(beats) > most_beats_after_ack) most_beats_after_ack = int'(beats);
        if (words > most_words_after_ack) most_words_after_ack = words;
        if (words > (hold_partial[c] >= 2 ? 3 : 4)) begin
          fail($sformatf("channel %0d: %0d beats after reg_ack_o of the hold, %0d left of a word begun before it",
                         c, beats, hold_partial[c]));
          hold_watch[c] = 0;
        end
      end
      if (drained_watch[c] && u_chan.beats_channel[c] - drained_beats[c] > drained_partial[c]) begin
        fail($sformatf("channel %0d: beat %0d of a word after CHAN_HOLD read DRAINED[%0d]", c,
                       (u_chan.beat[c] + 3) % 4, c));
        drained_watch[c] = 0;
      end
      for (int d = c * DIES_PER_CHANNEL; pair_watch && d < (c + 1) * DIES_PER_CHANNEL; d += 2) begin
        if (shares_engine(d) && u_chan.receiving(d) && u_chan.receiving(d + 1)) begin
          fail($sformatf("dies %0d and %0d of one engine deliver at once", d, d + 1));
          pair_watch = 0;
        end
      end
    end
  end

  always @(posedge fab_clk) begin
    if (rst_core_n && rst_fab_n && (fill_admit & hold_empty) != '0) begin
      for (int d = 0; d < DIES; d++) begin
        if (fill_admit[d] && hold_empty[d]) begin
          fail($sformatf("die %0d admitted while channel %0d is held and the die holds no slot", d,
                         d / DIES_PER_CHANNEL));
        end
      end
      hold_empty = '0;
    end
  end

  function automatic real words_rate(longint words, realtime span);
    return words == 0 ? 0.0 : span / core_period / real'(words);
  endfunction

  // CHAN_HOLD holds only HOLD and DRAINED, and a write is taken whatever its other bits
  task automatic hold_fields();
    logic [31:0] value;
    write_hold(32'hFFFF_FFFF);
    read_hold(value, "CHAN_HOLD after writing all ones");
    check_hold(value, 32'h0000_0F0F, '1, "an idle block after writing all ones");
    write_hold(32'hFFFF_FFF5);
    read_hold(value, "CHAN_HOLD after writing 5");
    check_hold(value, 32'h0000_0505, '1, "an idle block after writing 5");
    write_hold(32'hFFFF_FFF0);
    read_hold(value, "CHAN_HOLD after writing 0");
    check_hold(value, 32'h0, '1, "after clearing every HOLD bit");
    expect_reg(ADDR_STATUS, 32'h00, STATUS_MASK, "STATUS after CHAN_HOLD writes");
  endtask

  // dies hold slots here, which refuses GEOMETRY and WINDOW writes but never a CHAN_HOLD write
  task automatic hold_taken_in_traffic();
    logic [31:0] value;
    int holder = -1;
    for (int d = 0; d < DIES; d++) if (held(d) > 0) holder = d;
    if (holder < 0) fail("CHAN_HOLD in traffic: no die holds a slot");
    write_hold(32'h2);
    expect_status(32'h00, 32'h3C, "CHAN_HOLD write while dies hold slots");
    read_hold(value, "CHAN_HOLD written while dies hold slots");
    write_hold(32'h0);
    expect_status(32'h00, 32'h3C, "CHAN_HOLD cleared while dies hold slots");
    read_hold(value, "CHAN_HOLD cleared while dies hold slots");
  endtask

  // The held channels stop within the bound and drain, the others keep sending, and every pass that
  // was being delivered goes on with its next word once HOLD is cleared.
  task automatic hold_in_traffic(input logic [3:0] channels, input real span, input string what);
    int deliveries [DIES];
    int passes [DIES];
    bit sending [DIES];
    longint words [CHANNELS];
    realtime start;
    for (int d = 0; d < DIES; d++) begin
      sending[d] = u_chan.receiving(d) && hold_now[d / DIES_PER_CHANNEL] == 0
                   && channels[d / DIES_PER_CHANNEL];
      deliveries[d] = u_chan.deliveries[d];
      passes[d] = u_chan.next[d];
    end
    write_hold(hold_now | channels);
    start = $realtime;
    for (int c = 0; c < CHANNELS; c++) words[c] = u_chan.words_channel[c];
    for (int c = 0; c < CHANNELS; c++) if (channels[c]) wait_drained(c, 2000.0, what);
    while ($realtime - start < span) #20.0;
    for (int c = 0; c < CHANNELS; c++) begin
      real rate;
      rate = words_rate(u_chan.words_channel[c] - words[c], $realtime - start);
      $display("%s: channel %0d %0s, %0d words in %0.0f ns", what, c, channels[c] ? "held" : "sending",
               u_chan.words_channel[c] - words[c], $realtime - start);
      if (!channels[c] && (rate == 0.0 || rate > 1.1 * 4.0 * CHAN_PERIOD / core_period)) begin
        fail($sformatf("%s: channel %0d sent %0d words in %0.0f ns while others were held", what, c,
                       u_chan.words_channel[c] - words[c], $realtime - start));
      end
    end
    write_hold(hold_now & ~channels);
    for (int d = 0; d < DIES; d++) begin
      if (!sending[d]) continue;
      `UNTIL(u_chan.next[d] > passes[d])
      if (u_chan.deliveries[d] != deliveries[d]) begin
        fail($sformatf("%s: the held pass of die %0d was sent again instead of going on", what, d));
      end
    end
  endtask

  // once a run, after every case
  task automatic hold_figures();
    $display("FIGURE hold_beats_after_ack %0d", most_beats_after_ack);
    $display("FIGURE hold_words_after_ack %0d", most_words_after_ack);
    if (longest_drain > 0.0) $display("FIGURE hold_drained_cycles %0.1f", longest_drain);
  endtask

  task automatic run_hold_traffic();
    int dies [4] = '{0, 6, 12, 18};
    logic [31:0] value;
    check_reset_registers(0, "after reset");
    configure(geometry(3, 1, 1, 1, 2));
    u_chan.delay_min = 2;
    u_chan.delay_max = 8;
    foreach (dies[i]) plan(dies[i], 1);
    for (int c = 0; c < CHANNELS; c++) `UNTIL(u_chan.delivering(c) && u_chan.beats_in_delivery[c] > 400)
    hold_in_traffic(4'b0001, 2000.0, "hold of channel 0");
    u_chan.ready_percent[3] = 70;
    `UNTIL(u_chan.delivering(1) && u_chan.delivering(3))
    hold_in_traffic(4'b1010, 2000.0, "hold of channels 1 and 3");
    u_chan.ready_percent[3] = 100;
    wait_done(60000, "hold in traffic");
    check_idle("hold in traffic");
    read_hold(value, "after the holds");
    expect_counters(0, 0, 0, 0, 0, "hold in traffic");
    expect_reg(ADDR_STATUS, 32'd0, STATUS_MASK, "hold in traffic: STATUS");
  endtask

  function automatic bit port_stopped(int c);
    return chan_valid[c] && !chan_ready[c] && u_chan.beat[c] == 3;
  endfunction

  task automatic let_beat_pass(input int c);
    longint beats = u_chan.beats_channel[c];
    int mode = u_chan.stop_before[c];
    u_chan.stop_before[c] = 0;
    `UNTIL_EDGE(chan_clk, u_chan.beats_channel[c] != beats)
    u_chan.stop_before[c] = mode;
  endtask

  // The FIFO read pointer and the credit move when beat 3 is loaded into the output register, so
  // DRAINED can read 1 while the last beat of the last word waits at the port for chan_ready_i.
  task automatic run_hold_ready_low();
    logic [31:0] value;
    longint beats;
    int words;
    bit waiting;
    check_reset_registers(0, "after reset");
    configure(geometry(3, 1, 1, 1, 2));
    u_chan.delay_min = 2;
    u_chan.delay_max = 8;

    // ready low at the last beat of C0 of die 2, and kept low past the write, its acknowledge and
    // DRAINED
    u_chan.stop_before[0] = 2;
    plan(2, 1);
    `UNTIL(port_stopped(0))
    #100;
    beats = u_chan.beats_channel[0];
    write_hold(32'h1);
    wait_drained(0, 1000.0, "ready low at the last beat");
    #300;
    read_hold(value, "ready low at the last beat");
    if (!value[8] || !port_stopped(0) || u_chan.beats_channel[0] != beats) begin
      fail($sformatf("ready low at the last beat: CHAN_HOLD %08h, %0d beats taken with ready low",
                     value, u_chan.beats_channel[0] - beats));
    end
    u_chan.stop_before[0] = 0;
    #300;
    if (u_chan.beats_channel[0] != beats + 1) begin
      fail($sformatf("ready low at the last beat: %0d beats after ready rose under the hold, expected the one waiting",
                     u_chan.beats_channel[0] - beats));
    end
    `UNTIL(u_chan.next[2] == 1)
    #500;
    if (u_chan.beats_channel[0] != beats + 1) fail("ready low at the last beat: M0 of die 2 sent under the hold");
    write_hold(32'h0);
    $display("FIGURE hold_ready_low_last_beat_drained_cycles %0.1f", last_drain);

    // ready low with the FIFO full across the write and its acknowledge, then beat 3 of every word
    // held back until CHAN_HOLD has been read
    plan(3, 1);
    `UNTIL(u_chan.delivering(0) && u_chan.beats_in_delivery[0] > 200 && groups_filled[3] > 0)
    u_chan.ready_percent[0] = 0;
    #200;
    beats = u_chan.beats_channel[0];
    write_hold(32'h1);
    read_hold(value, "ready low across the write");
    #300;
    read_hold(value, "ready low across the write");
    if (u_chan.beats_channel[0] != beats) fail("ready low across the write: beats taken with ready low");
    u_chan.stop_before[0] = 1;
    u_chan.ready_percent[0] = 100;
    waiting = 0;
    words = 0;
    while (!waiting && words < 6) begin
      realtime start = $realtime;
      while (!port_stopped(0) && $realtime - start < 500.0) #1.0;
      if (!port_stopped(0)) break;
      #100;
      read_hold(value, "beat 3 held back");
      if (value[8]) waiting = 1;
      else begin
        let_beat_pass(0);
        words++;
      end
    end
    if (!waiting) begin
      fail($sformatf("ready low in front of beat 3: DRAINED[0] did not read 1 with the last beat waiting, %0d words sent",
                     words + 1));
    end
    $display("hold with ready low: %0d words after reg_ack_o, DRAINED read with beat 3 of the last one waiting",
             words + 1);
    $display("FIGURE hold_ready_low_words %0d", words + 1);
    #300;
    u_chan.stop_before[0] = 0;
    #300;
    if (u_chan.beats_channel[0] != drained_beats[0] + 1) begin
      fail("ready low in front of beat 3: the beat waiting with DRAINED was not the last");
    end
    write_hold(32'h0);
    wait_done(60000, "hold with ready low");
    check_idle("hold with ready low");
    expect_counters(0, 0, 0, 0, 0, "hold with ready low");
    expect_reg(ADDR_STATUS, 32'd0, STATUS_MASK, "hold with ready low: STATUS");
  endtask

  // At R = 6 and W = 2 eight dies fill the buffer, so held dies admitted without slots would take the
  // holder places of the other channels. Die 0 holds slots when channel 0 is held and may fill its
  // group. The pages of dies 1 to 5 stand first at the fill port throughout.
  task automatic run_hold_admit();
    int others [6] = '{6, 7, 12, 13, 18, 19};
    longint words [CHANNELS];
    realtime start;
    logic [31:0] value;
    check_reset_registers(0, "after reset");
    configure(geometry(3, 1, 1, 1, 2));
    u_chan.delay_min = 2;
    u_chan.delay_max = 8;
    u_bridge.round_robin = 0;
    for (int d = 0; d < DIES; d++) u_bridge.rank[d] = d;
    plan(0, 1);
    `UNTIL(u_bridge.accepted[0] == 1)
    write_hold(32'h1);
    read_hold(value, "hold with die 0 holding a page");
    if (!hold_empty[1] || hold_empty[0]) fail("admission under a hold: die 0 holds no slot, or die 1 does");
    for (int d = 1; d < DIES_PER_CHANNEL; d++) plan(d, 1);
    foreach (others[i]) plan(others[i], 1);
    foreach (others[i]) `UNTIL(groups_filled[others[i]] > 0)
    `UNTIL(u_bridge.accepted[0] == pages_per_group(config_now))
    start = $realtime;
    for (int c = 0; c < CHANNELS; c++) words[c] = u_chan.words_channel[c];
    #3000;
    for (int d = 1; d < DIES_PER_CHANNEL; d++) begin
      if (u_bridge.accepted[d] != 0) fail($sformatf("admission under a hold: a page of die %0d was filled", d));
    end
    if (u_chan.words_channel[0] != words[0]) fail("admission under a hold: channel 0 sent words");
    for (int c = 1; c < CHANNELS; c++) begin
      real rate;
      rate = words_rate(u_chan.words_channel[c] - words[c], $realtime - start);
      $display("admission under a hold: channel %0d, %0d words in %0.0f ns", c,
               u_chan.words_channel[c] - words[c], $realtime - start);
      if (rate == 0.0 || rate > 1.1 * 4.0 * CHAN_PERIOD / core_period) begin
        fail($sformatf("admission under a hold: channel %0d sent %0d words in %0.0f ns", c,
                       u_chan.words_channel[c] - words[c], $realtime - start));
      end
    end
    $display("FIGURE hold_admit_other_cycles_per_word %0.2f",
             words_rate(u_chan.words_channel[1] + u_chan.words_channel[2] + u_chan.words_channel[3]
                        - words[1] - words[2] - words[3], $realtime - start) * 3.0);

    // a page of die 1 offered against its low bit waits until the hold is cleared
    u_bridge.force_die = 1;
    `UNTIL_EDGE(fab_clk, u_bridge.active && u_bridge.die == 1)
    #500;
    if (fill_admit[1] || u_bridge.beats_taken > 2 || fill_ready) begin
      fail($sformatf("admission under a hold: %0d beats of die 1 taken, fill_admit_o %06h",
                     u_bridge.beats_taken, fill_admit));
    end
    for (int d = 2; d < DIES_PER_CHANNEL; d++) begin
      u_bridge.planned[d] = 0;
      groups_planned[d] = 0;
    end
    write_hold(32'h0);
    wait_done(80000, "admission under a hold");
    check_idle("admission under a hold");
    expect_counters(0, 0, 0, 0, 0, "admission under a hold");
    expect_reg(ADDR_STATUS, 32'd0, STATUS_MASK, "admission under a hold: STATUS");
  endtask

  task automatic wait_fill(input real limit_ns);
    realtime start = $realtime;
    while (!(u_bridge.active && u_bridge.beat < 40) && $realtime - start < limit_ns) #2.0;
  endtask

  task automatic wait_word(input int c, input real limit_ns);
    realtime start = $realtime;
    `UNTIL_EDGE(chan_clk, u_chan.beat[c] == 1 || $realtime - start > limit_ns)
  endtask

  // HOLD of channel 1 is set and cleared in traffic with random ready, to reach pass select at the
  // edge of a grant to the channel and in a cycle in which a fill claims the bank of a held request,
  // both when set and when cleared. Grants and claims do not show at the ports, and the bench does
  // not see the edges met. Each write starts a stepped number of core cycles after a word at the
  // channel port or a fill beat, over a word time at the port (11 core cycles), and the holds are
  // many, so that the edges fall among them.
  // A new page goes to a bank that no engine reads while one has a free slot. The group of die 6
  // is filled first, into the lowest bank, and the other dies follow one group at a time, so that
  // their engines soon read the other two banks and the later groups are written into the lowest
  // bank beside the held pass.
  task automatic run_hold_edges();
    int order [7] = '{6, 0, 12, 18, 1, 13, 19};
    int steps = 12;
    int holds = 0;
    logic [31:0] value;
    check_reset_registers(0, "after reset");
    configure(geometry(3, 1, 1, 1, 2));
    u_chan.delay_min = 2;
    u_chan.delay_max = 8;
    u_chan.ready_percent[1] = 75;
    u_bridge.round_robin = 0;
    foreach (order[i]) begin
      for (int r = 0; r < DIES; r++) begin
        if (u_bridge.rank[r] == order[i]) begin
          u_bridge.rank[r] = u_bridge.rank[i];
          u_bridge.rank[i] = order[i];
        end
      end
    end
    plan(6, 1);
    `UNTIL(u_chan.delivering(1))

    // offsets from words at the channel port
    for (int k = 0; k < steps; k++) begin
      wait_word(1, 1000.0);
      repeat (k) @(posedge core_clk);
      write_hold(32'h2);
      repeat ((5 * k) % steps) @(posedge core_clk);
      write_hold(32'h0);
      holds++;
    end

    // offsets from fill beats, while the other groups are filled
    for (int i = 1; i < 7; i++) plan(order[i], 1);
    while (u_bridge.remaining() > 0) begin
      wait_fill(1000.0);
      repeat (holds % steps) @(posedge core_clk);
      write_hold(32'h2);
      repeat ((7 * holds + 3) % steps) @(posedge core_clk);
      write_hold(32'h0);
      holds++;
    end
    $display("FIGURE hold_edges_holds %0d", holds);
    u_chan.ready_percent[1] = 100;
    wait_done(100000, "hold edges");
    check_idle("hold edges");
    read_hold(value, "after the hold edges");
    expect_counters(0, 0, 0, 0, 0, "hold edges");
    expect_reg(ADDR_STATUS, 32'd0, STATUS_MASK, "hold edges: STATUS");
  endtask

  // rst_chan_n is one port for all four channels. Under a hold of channel 0 the passes of the other
  // channels must be issued again at once, and those of channel 0 only when HOLD is cleared.
  task automatic hold_channel_reset(input bit drained_first, input string what, inout real longest);
    int started [DIES];
    bit outstanding [DIES];
    realtime released;
    logic [31:0] value;
    write_hold(32'h1);
    if (drained_first) wait_drained(0, 2000.0, what);
    for (int d = 0; d < DIES; d++) begin
      outstanding[d] = u_chan.receiving(d) || (u_chan.state_name(d) == "ANSWER");
    end
    assert_resets(0, 0, 1, 0);
    #60.0;
    read_hold(value, {what, ", in the channel reset"});
    if (value[8]) fail($sformatf("%s: DRAINED[0] read 1 during the channel reset", what));
    release_resets(0, 0, 1, 0);
    released = $realtime;
    for (int d = 0; d < DIES; d++) started[d] = u_chan.deliveries[d];
    for (int c = 1; c < CHANNELS; c++) begin
      bit waiting = 0;
      bit resumed = 0;
      for (int d = c * DIES_PER_CHANNEL; d < (c + 1) * DIES_PER_CHANNEL; d++) waiting |= outstanding[d];
      if (!waiting) continue;
      while (!resumed && $realtime - released < 2000.0) begin
        for (int d = c * DIES_PER_CHANNEL; d < (c + 1) * DIES_PER_CHANNEL; d++) begin
          resumed |= u_chan.deliveries[d] != started[d];
        end
        if (!resumed) #2.0;
      end
      if (!resumed) fail($sformatf("%s: no pass of channel %0d issued again within 2 us of the release", what, c));
      else if (($realtime - released) / core_period > longest) longest = ($realtime - released) / core_period;
    end
    wait_drained(0, 2000.0, {what, ", after the channel reset"}, released);
    while ($realtime - released < 2000.0) #20.0;
    for (int d = 0; d < DIES_PER_CHANNEL; d++) begin
      if (u_chan.deliveries[d] != started[d]) fail($sformatf("%s: die %0d delivered under the hold", what, d));
    end
    $display("%s: passes of channels 1 to 3 issued again within %0.1f core cycles of the release",
             what, longest);
    write_hold(32'h0);
  endtask

  task automatic run_hold_reset_chan();
    int dies [4] = '{0, 6, 12, 18};
    real longest = 0.0;
    check_reset_registers(0, "after reset");
    configure(geometry(3, 1, 1, 1, 2));
    u_chan.delay_min = 2;
    u_chan.delay_max = 8;
    foreach (dies[i]) plan(dies[i], 1);
    for (int c = 0; c < CHANNELS; c++) `UNTIL(u_chan.delivering(c) && u_chan.beats_in_delivery[c] > 200)
    hold_channel_reset(1, "channel reset after DRAINED", longest);
    for (int c = 0; c < CHANNELS; c++) `UNTIL(u_chan.delivering(c) && u_chan.beats_in_delivery[c] > 200)
    hold_channel_reset(0, "channel reset right after the hold", longest);
    wait_done(80000, "channel resets under a hold");
    check_idle("channel resets under a hold");
    expect_count(ADDR_UNMATCHED, 0, u_chan.answers_at_risk, "channel resets under a hold: UNMATCHED_STATUS");
    expect_counters(0, 0, 0, -1, 0, "channel resets under a hold");
    $display("FIGURE hold_reset_reissue_cycles %0.1f", longest);
  endtask

  // HOLD and DRAINED are reset by rst_core_n only
  task automatic run_hold_reset_core();
    int dies [4] = '{0, 6, 12, 18};
    logic [31:0] value;
    check_reset_registers(0, "after reset");
    configure(geometry(3, 1, 1, 1, 2));
    u_chan.delay_min = 2;
    u_chan.delay_max = 8;
    foreach (dies[i]) plan(dies[i], 1);
    `UNTIL(u_bridge.remaining() == 0 && u_bridge.idle())
    `UNTIL(u_chan.delivering(0) && u_chan.delivering(2))
    write_hold(32'h5);
    wait_drained(0, 2000.0, "hold of channels 0 and 2");
    wait_drained(2, 2000.0, "hold of channels 0 and 2");
    pulse(0, 0, 0, 1);
    #100;
    read_hold(value, "after rst_reg_n");
    check_hold(value, 32'h0505, '1, "after rst_reg_n");
    pulse(0, 1, 0, 0);
    #300;
    read_hold(value, "after rst_fab_n");
    check_hold(value, 32'h0505, '1, "after rst_fab_n");
    pulse(0, 0, 1, 0);
    #100;
    read_hold(value, "after rst_chan_n");
    check_hold(value, 32'h0005, 32'h0F, "after rst_chan_n");
    wait_drained(0, 2000.0, "after rst_chan_n", $realtime);
    wait_drained(2, 2000.0, "after rst_chan_n", $realtime);
    u_chan.stray_after_reset = 0;
    pulse(1, 0, 0, 0);
    #200;
    check_reset_registers(0, "after rst_core_n under a hold");
    configure(geometry(3, 1, 1, 1, 2));
    foreach (dies[i]) plan(dies[i], 1);
    wait_done(60000, "after rst_core_n under a hold");
    check_idle("after rst_core_n under a hold");
  endtask

  // Dies 0 and 1 share an engine below 24 engines, and its word pointer stays with the die whose
  // pass is held, so the partner waits with it. With 24 engines they are two dies of one channel.
  // Both dies hold the slots of their group, and stay admitted, under the holds.
  task automatic run_hold_pair();
    logic [31:0] value;
    int deliveries [2];
    check_reset_registers(0, "after reset");
    configure(geometry(3, 1, 1, 1, 2));
    u_chan.delay_min = 2;
    u_chan.delay_max = 8;
    pair_watch = 1;
    $display("dies 0 and 1 %0s", shares_engine(0) ? "share an engine" : "have an engine each");

    // one die sends while the other is ready
    u_chan.hold_all = 1;
    plan(0, 1);
    plan(1, 1);
    `UNTIL(groups_filled[0] > 0 && groups_filled[1] > 0 && u_chan.delivering(0) && u_chan.beats_in_delivery[0] > 300)
    deliveries[0] = u_chan.deliveries[0];
    deliveries[1] = u_chan.deliveries[1];
    write_hold(32'h1);
    if (shares_engine(0) && !(u_chan.receiving(0) ^ u_chan.receiving(1))) begin
      fail("pair under a hold: the hold did not find one die of the pair sending and the other ready");
    end
    wait_drained(0, 2000.0, "pair under a hold");
    #2000;
    if (u_chan.deliveries[0] != deliveries[0] || u_chan.deliveries[1] != deliveries[1]) begin
      fail("pair under a hold: a pass started on the held channel");
    end
    write_hold(32'h0);

    // both dies ready under the hold, once the answers of both coarse passes are given
    `UNTIL(u_chan.held_count() == 2)
    write_hold(32'h1);
    u_chan.hold_all = 0;
    u_chan.release_held();
    `UNTIL(u_chan.next[0] == 1 && u_chan.next[1] == 1)
    deliveries[0] = u_chan.deliveries[0];
    deliveries[1] = u_chan.deliveries[1];
    #2000;
    if (u_chan.deliveries[0] != deliveries[0] || u_chan.deliveries[1] != deliveries[1]) begin
      fail("pair under a hold: M0 started on the held channel");
    end
    read_hold(value, "pair ready under a hold");
    if (!value[8]) fail("pair under a hold: DRAINED[0] 0 with nothing granted");
    write_hold(32'h0);
    wait_done(80000, "pair under a hold");
    check_idle("pair under a hold");
    pair_watch = 0;
    expect_counters(0, 0, 0, 0, 0, "pair under a hold");
  endtask

  // scan mode

  task automatic stop_functional_clocks();
    @(negedge fab_clk);
    functional_clocks = 0;
    #10.0;
  endtask

  task automatic set_scan_mode(input bit value);
    scan_clock = 0;
    #10.0;
    scan_mode = value;
    #10.0;
    scan_clock = 1;
  endtask

  task automatic expect_ports(input bit ready, input string what);
    logic [3:0] stat_expected = ready ? 4'hF : 4'h0;
    if (fill_ready != ready || stat_ready != stat_expected || chan_valid != 4'h0) begin
      fail($sformatf("%s: fill_ready_o %0d, stat_ready_o %h, chan_valid_o %h", what, fill_ready,
                     stat_ready, chan_valid));
    end
  endtask

  task automatic make_noise();
    noise_bits = 16'($urandom);
    noise_data = {8{$urandom}};
    noise_tag = 16'($urandom);
    noise_stat_data = {$urandom, $urandom};
    noise_addr = 16'($urandom_range(ADDR_DIE_STATE + 4 * DIES));
    noise_wdata = $urandom;
    scan_en = 1'($urandom);
    scan_in = 12'($urandom);
    if ($urandom_range(99) < 3) rst_core_n = !rst_core_n;
    if ($urandom_range(99) < 3) rst_fab_n = !rst_fab_n;
    if ($urandom_range(99) < 3) rst_chan_n = !rst_chan_n;
    if ($urandom_range(99) < 3) rst_reg_n = !rst_reg_n;
  endtask

  // Scan mode must move every root clock to scan_clk and keep every SRAM disabled, while the
  // SRAM check in wsq_page_bank watches the macro pins. Outside scan mode scan_out_o stays low.
  task automatic run_scan();
    int cycles;
    bit scan_in_moving;
    stop_functional_clocks();

    // scan_clk alone does nothing outside scan mode
    scan_clock = 1;
    assert_resets(1, 1, 1, 1);
    #50.0;
    release_resets(1, 1, 1, 1);
    repeat (20) @(posedge scan_clk);
    expect_ports(0, "scan_clk alone in func mode");

    // in scan mode every tree leaves reset on scan_clk
    set_scan_mode(1);
    assert_resets(1, 1, 1, 1);
    #50.0;
    release_resets(1, 1, 1, 1);
    @(posedge scan_clk);
    edge_check = 1;
    repeat (20) @(posedge scan_clk);
    expect_ports(1, "scan mode after reset");
    if (fill_admit != '1) fail($sformatf("scan mode: fill_admit_o %06h after reset", fill_admit));
    check_reset_registers(0, "scan mode");
    write_reg(ADDR_ERR_INJECT, 32'h000C_4A05);
    expect_reg(ADDR_ERR_INJECT, 32'h000C_4A05, 32'h001F_FFFF, "scan mode: ERR_INJECT read back");
    write_reg(ADDR_ERR_INJECT, 32'd0);

    // A group of die 0 is filled and its coarse pass granted, with every SRAM disabled. The
    // controller takes no word, because the words read in scan mode carry no data.
    for (int c = 0; c < CHANNELS; c++) u_chan.ready_percent[c] = 0;
    plan(0, 1);
    cycles = 0;
    while ((u_bridge.accepted[0] < pages_per_group(config_now) || chan_valid == 4'h0) && cycles < 3000) begin
      @(posedge scan_clk);
      cycles++;
    end
    if (u_bridge.accepted[0] < pages_per_group(config_now)) begin
      fail($sformatf("scan mode: %0d pages of die 0 filled", u_bridge.accepted[0]));
    end
    if (chan_valid == 4'h0) fail("scan mode: no word of die 0 reached a channel port");
    $display("scan mode: %0d pages filled and a word at the channel port after %0d scan_clk cycles",
             u_bridge.accepted[0], cycles);

    // noise on every input, scan_en_i and the resets
    edge_check = 0;
    models_frozen = 1;
    noise = 1;
    repeat (2000) begin
      @(negedge scan_clk);
      make_noise();
    end
    @(negedge scan_clk);
    noise = 0;
    scan_en = 0;
    assert_resets(1, 1, 1, 1);
    models_frozen = 0;
    repeat (4) @(posedge scan_clk);

    // back in func mode the block runs traffic again, with scan_in_i moving
    set_scan_mode(0);
    scan_clock = 0;
    functional_clocks = 1;
    for (int c = 0; c < CHANNELS; c++) u_chan.ready_percent[c] = 100;
    #100.0;
    release_resets(1, 1, 1, 1);
    #200.0;
    check_reset_registers(0, "after scan mode");
    scan_in_moving = 1;
    fork
      while (scan_in_moving) begin
        #3.3;
        scan_in = 12'($urandom);
      end
    join_none
    configure(geometry(3, 1, 1, 1, 2));
    u_chan.delay_max = 20;
    plan(0, 1);
    plan(13, 1);
    wait_done(60000, "after scan mode");
    check_idle("after scan mode");
    expect_counters(0, 0, 0, 0, 0, "after scan mode");
    scan_in_moving = 0;
  endtask

  // admission at every fab edge

  // The rule is taken from the bench's held pages at each falling edge of fab_clk, where
  // fill_admit_o is steady until the rising edge that samples it. A page counts from its first
  // beat, and a status from its handover, which is earlier than the block can see either. A bit
  // may therefore rise late, and may stay high for a page time after a first beat, which the
  // registered bit needs to catch up with that page. It never shows a die that the rule refused
  // throughout that time.
  bit admit_track = 1'b0;
  bit admit_watch = 1'b0;
  longint admit_edges = 0;
  longint admit_watched = 0;
  longint admit_refused = 0;
  longint admit_allowed [DIES];

  always @(negedge fab_clk) begin
    if (admit_track && rst_core_n && rst_fab_n) begin
      int counts [DIES];
      bit halted [DIES];
      logic [DIES-1:0] rule;
      int free;
      int unreserved;
      free = SLOTS;
      for (int d = 0; d < DIES; d++) begin
        counts[d] = u_bridge.started[d] - u_chan.freed_pages[d];
        halted[d] = u_chan.is_halted(d);
        free -= counts[d];
      end
      unreserved = free;
      for (int d = 0; d < DIES; d++) begin
        if (counts[d] > 0 && counts[d] < reserve(config_now)) unreserved -= reserve(config_now) - counts[d];
      end
      rule = admission(counts, halted, config_now);
      for (int d = 0; d < DIES; d++) begin
        if (hold_now[d / DIES_PER_CHANNEL] && counts[d] == 0) rule[d] = 1'b0;
      end
      admit_edges++;
      for (int d = 0; d < DIES; d++) begin
        if (rule[d]) admit_allowed[d] = admit_edges;
      end
      if (admit_watch) begin
        admit_watched++;
        if (rule != '1) admit_refused++;
        for (int d = 0; d < DIES; d++) begin
          if (fill_admit[d] && admit_edges - admit_allowed[d] >= WORDS) begin
            fail($sformatf("fill_admit_o %06h admits die %0d, which the rule refused for %0d fab cycles: %0d held, %0d unreserved",
                           fill_admit, d, WORDS, counts[d], unreserved));
            admit_watch = 0;
            break;
          end
        end
      end
    end
  end

  // the held pages are counted from the first beat, so admission is tracked from a quiet start
  task automatic track_admission();
    admit_track = 1;
    admit_watched = 0;
    admit_refused = 0;
    for (int d = 0; d < DIES; d++) admit_allowed[d] = admit_edges;
  endtask

  // checks of the held pages that the rule is taken from, against OCCUPANCY and DIE_STATE
  task automatic expect_held(input string what);
    int holding = 0;
    int free = SLOTS;
    for (int d = 0; d < dies_total; d++) begin
      int count;
      count = u_bridge.started[d] - u_chan.freed_pages[d];
      free -= count;
      if (count > 0) holding++;
      if (count > 0 || d % 6 == 0) begin
        expect_reg(ADDR_DIE_STATE + 16'(4 * d), 32'(count), 32'h3F, $sformatf("%s: DIE_STATE(%0d)", what, d));
      end
    end
    expect_reg(ADDR_OCCUPANCY, {20'd0, 4'(holding), 2'd0, 6'(free)}, OCCUPANCY_MASK, {what, ": OCCUPANCY"});
  endtask

  function automatic longint fill_progress();
    longint total = u_chan.words_delivered;
    for (int d = 0; d < DIES; d++) total += u_bridge.started[d];
    return total;
  endfunction

  // until die d halts, with neither a page nor a word for 60,000 core cycles taken as a stall
  task automatic wait_halted(input int d, input string what);
    longint seen = -1;
    realtime moved = $realtime;
    while (!u_chan.is_halted(d)) begin
      if (fill_progress() != seen) begin
        seen = fill_progress();
        moved = $realtime;
      end else if ($realtime - moved > 60000.0 * core_period) begin
        -> report_now;
        #1.0;
        fail($sformatf("%s: nothing moved for 60000 core cycles before die %0d halted", what, d));
        return;
      end
      #20.0;
    end
  endtask

  // window

  // The pages that fill die d's window go back to back. At the first fab edge after the last beat
  // the bridge offers the die's next group only if its bit is high. No status is answered, so the
  // window stays full.
  task automatic window_filled(input geometry_t g, input int d);
    int full;
    logic [31:0] value;
    string what;
    configure(g);
    full = int'(g.window) * pages_per_group(g);
    what = $sformatf("window of %0d groups of %0d pages", g.window, pages_per_group(g));
    track_admission();
    u_chan.hold_die[d] = 1;
    plan(d, int'(g.window));
    `UNTIL_EDGE(fab_clk, u_bridge.active && u_bridge.die == d && u_bridge.accepted[d] == full - 1)
    u_bridge.hold = 1;
    plan(d, 1);
    `UNTIL_FALL(fab_clk, u_bridge.accepted[d] == full)
    if (u_bridge.cycle != u_bridge.last_page_cycle + 1) begin
      fail({what, ": the bench missed the edge after the last beat"});
    end
    u_bridge.hold = 0;
    if (fill_admit[d]) begin
      fail($sformatf("%s: fill_admit_o[%0d] high at the first fab edge after the last beat of the page that fills it",
                     what, d));
    end
    admit_watch = 1;
    for (int i = 0; i < 8; i++) begin
      #300;
      read_reg(ADDR_DIE_STATE + 16'(4 * d), value);
      if (int'(value[5:0]) > full) fail($sformatf("%s: DIE_STATE(%0d) reads %0d slots", what, d, value[5:0]));
    end
    admit_watch = 0;
    if (u_bridge.accepted[d] != full || u_bridge.active) begin
      fail($sformatf("%s: a page of group %0d of die %0d was taken", what, g.window, d));
    end
    expect_held(what);
    $display("%s: die %0d held %0d pages, admission watched for %0d fab cycles", what, d, full, admit_watched);
  endtask

  task automatic run_admit_window();
    window_filled(GEOMETRY_DEFAULT, 0);
    restart();
    window_filled(geometry(3, 1, 1, 1, 3), 9);
    restart();
    window_filled(geometry(4, 2, 1, 1, 2), 17);
    expect_counters(0, 0, 0, 0, 0, "admission window");
  endtask

  // release

  // Die 0 fills its reservation and other dies the rest of the buffer, their statuses held by the
  // controller, and then die 0 is answered. Its first fine status frees a group, which leaves it
  // below R, so the freed slots are its reservation and every other holder stays refused. The bridge
  // offers die 0's next group a fab cycle after its bit rises, and ahead of it a page of any other
  // die whose bit is high. Die 0 must fill that group before a later pass fails, which lets the die
  // be flushed.
  task automatic release_into_reservation(input geometry_t g, input int others [4], input int failing_pass,
                                          input string what);
    int ppg = pages_per_group(g);
    int groups = reserve(g) / ppg;
    longint seen = -1;
    realtime moved = $realtime;
    configure(g);
    u_chan.delay_min = 0;
    u_chan.delay_max = 20;
    track_admission();
    u_chan.hold_die[0] = 1;
    u_chan.fail_at[0] = failing_pass;
    plan(0, groups);
    `UNTIL(u_bridge.accepted[0] == reserve(g) && u_bridge.idle())
    foreach (others[i]) begin
      if (others[i] < 0) continue;
      u_chan.hold_die[others[i]] = 1;
      u_chan.fail_at[others[i]] = 0;
      plan(others[i], int'(g.window));
    end
    `UNTIL(u_bridge.accepted.sum() == SLOTS && u_bridge.idle())
    #1000;
    expect_held({what, ", buffer full"});
    u_bridge.round_robin = 0;
    u_bridge.pointer = 0;
    for (int i = 0; i < DIES; i++) u_bridge.rank[i] = (i + 1) % DIES;
    admit_watch = 1;
    u_chan.release_die(0);
    while (!fill_admit[0]) begin
      if (fill_progress() != seen) begin
        seen = fill_progress();
        moved = $realtime;
      end else if ($realtime - moved > 60000.0 * core_period) begin
        fail($sformatf("%s: nothing moved for 60000 core cycles before die 0 was admitted", what));
        break;
      end
      @(negedge fab_clk);
    end
    @(negedge fab_clk);
    plan(0, 2);
    wait_halted(0, what);
    admit_watch = 0;
    if (u_chan.next[0] != failing_pass || u_bridge.accepted[0] < (groups + 1) * ppg) begin
      fail($sformatf("%s: die 0 halted at pass %0d with %0d pages filled", what, u_chan.next[0],
                     u_bridge.accepted[0]));
    end
    $display("%s: admission watched for %0d fab cycles, %0d of them with a die refused", what,
             admit_watched, admit_refused);
    #300;
    flush(0);
    foreach (others[i]) if (others[i] >= 0) u_chan.release_die(others[i]);
    foreach (others[i]) begin
      if (others[i] < 0) continue;
      `UNTIL(u_chan.is_halted(others[i]))
      #300;
      flush(others[i]);
    end
    wait_done(60000, what);
    check_idle(what);
  endtask

  // Die 0 fails C3 in a block of two strings, and C1 on two planes, where R is two groups and the
  // next group is filled while C1 is delivered.
  task automatic run_admit_release();
    release_into_reservation(geometry(3, 1, 2, 3, 4), '{6, 12, 18, 7}, 5, "TLC, two strings");
    restart();
    release_into_reservation(geometry(4, 2, 1, 1, 3), '{6, 12, -1, -1}, 3, "QLC, two planes");
    expect_counters(0, 0, 0, 0, 0, "admission after a release");
  endtask

  // fill reset after a page's last beat

  // rst_fab_n at a chosen core cycle from the edge that takes the last beat of page k of die d,
  // with page k + 1 presented back to back. Below 0 the reset meets page k, at 0 and 1 it comes
  // before the first beat of page k + 1 is taken, and later it meets page k + 1.
  task automatic reset_after_page(input int d, input int k, input int offset, inout int lost);
    int groups = (k + 1) / 3 + 1;
    int abandons;
    longint edge_cycle;
    string what;
    what = $sformatf("rst_fab_n %0d core cycles after the last beat of page %0d of die %0d", offset, k, d);
    u_chan.fail_at[d] = groups - 1;
    plan(d, groups);
    `UNTIL_FALL(fab_clk, u_bridge.active && u_bridge.die == d && u_bridge.accepted[d] == k
                         && u_bridge.beats_taken == WORDS - 4)
    edge_cycle = u_bridge.cycle - 1;
    repeat (offset + 7) @(posedge core_clk);
    #0.213;
    if ((offset >= 0) != (u_bridge.accepted[d] == k + 1)
        || (offset >= 0 && u_bridge.last_page_cycle != edge_cycle + 4)) begin
      fail({what, ": the bench missed its point"});
    end
    abandons = u_bridge.abandons;
    pulse(0, 1, 0, 0);
    `UNTIL(u_bridge.planned[d] == 0 && u_bridge.idle())
    #200;
    lost += u_bridge.abandons - abandons;
    expect_count(ADDR_TAG_ERRORS, 0, 0, {what, ": TAG_ERRORS"});
    expect_count(ADDR_LOST_PAGES, lost, lost, {what, ": LOST_PAGES"});
    expect_status(u_bridge.abandons != abandons ? 32'h02 : 32'h00, 32'h00, what);
  endtask

  task automatic run_reset_fill_tail();
    int dies [8] = '{0, 6, 12, 18, 3, 9, 15, 21};
    bit used [DIES];
    int lost = 0;
    foreach (used[d]) used[d] = 0;
    configure(geometry(3, 1, 1, 17, 16));
    u_chan.delay_max = 20;
    for (int offset = -7; offset <= 10; offset++) begin
      int d = dies[(offset + 7) % 8];
      if (used[d]) begin
        `UNTIL(u_chan.is_halted(d))
        #300;
        flush(d);
      end
      used[d] = 1;
      u_bridge.tail_after_reset = offset % 2 != 0;
      reset_after_page(d, (offset + 7) % 3, offset, lost);
    end
    foreach (dies[i]) begin
      `UNTIL(u_chan.is_halted(dies[i]))
      #300;
      flush(dies[i]);
    end
    wait_done(60000, "fill resets after a last beat");
    check_idle("fill resets after a last beat");
    expect_counters(lost, 0, 0, 0, 0, "fill resets after a last beat");
    $display("fill resets after a last beat: %0d pages abandoned with a slot", lost);
  endtask

  // register inputs late within their budget

  // After a read of GEOMETRY has left its address on the pins, one input of a write reaches its pin
  // late: 0 reg_write_i, 1 reg_addr_i, 2 reg_wdata_i.
  task automatic late_write(input int late, input real delay, input logic [15:0] address,
                            input logic [31:0] data);
    logic [31:0] value;
    read_reg(ADDR_GEOMETRY, value);
    u_host.delay_next(late, delay);
    if (address == ADDR_CHAN_HOLD) write_hold(data);
    else write_reg(address, data);
  endtask

  task automatic run_reg_late();
    string inputs [3] = '{"reg_write_i", "reg_addr_i", "reg_wdata_i"};
    logic [31:0] value;
    for (int step = 0; step < 24; step++) begin
      int late = step % 3;
      real delay;
      string what;
      delay = step < 15 ? 2.8 + 0.55 * (step / 3) : real'($urandom_range(5000, 2800)) / 1000.0;
      what = $sformatf("%s %0.3f ns late", inputs[late], delay);
      late_write(late, delay, ADDR_WINDOW, 32'd4);
      expect_reg(ADDR_WINDOW, 32'd4, WINDOW_MASK, {"WINDOW written with ", what});
      expect_reg(ADDR_STATUS, 32'd0, 32'h1, {"STATUS[0] after the WINDOW write with ", what});
      write_reg(ADDR_WINDOW, 32'd2);
      late_write(late, delay, ADDR_DIE_CMD, {22'd0, CMD_RESUME, 3'd0, 5'(step)});
      expect_status(32'h08, 32'h00, {"resume of a die not halted with ", what});
      late_write(late, delay, ADDR_CHAN_HOLD, 32'h5);
      read_hold(value, {"CHAN_HOLD written with ", what});
      write_hold(32'h0);
    end

    // the other inputs late at random within the budget, in traffic
    u_host.skew_max = 5.0;
    configure(geometry(3, 1, 1, 1, 2));
    plan(0, 1);
    plan(13, 1);
    `UNTIL(held(0) > 0)
    refused_in_traffic(ADDR_GEOMETRY, geometry_word(geometry(3, 1, 1, 3, 2)), ADDR_WINDOW, 32'd3);
    wait_done(60000, "register inputs late");
    check_idle("register inputs late");
    expect_reg(ADDR_GEOMETRY, geometry_word(config_now), GEOMETRY_MASK, "GEOMETRY after late inputs");
    expect_counters(0, 0, 0, 0, 0, "register inputs late");
    expect_reg(ADDR_STATUS, 32'd0, STATUS_MASK, "register inputs late: STATUS");
  endtask

  // main

  // +test= names one case or several, separated by commas
  string cases [$];
  int watchdog_us = 0;
  realtime case_start = 0.0;

  function automatic void split_cases(string list);
    int first = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list.getc(i) == ",") begin
        cases.push_back(list.substr(first, i - 1));
        first = i + 1;
      end
    end
  endfunction

  function automatic int watchdog_of(string name);
    case (name)
      "reset_fill", "reset_all", "reset_chan", "geometry": return 250;
      "collide": return 400;
      "smoke": return (mixed_channel() >= 0) ? 500 : 300;
      "registers": return 180;
      "scan": return 150;
      "workload": return 160;
      default: return 140;
    endcase
  endfunction

  always begin
    #1000.0;
    if (watchdog_us > 0 && $realtime - case_start >= watchdog_us * 1000.0) begin
      $display("BENCH FAIL watchdog: run %s still going %0d us after its start", test, watchdog_us);
      report_progress();
      $finish;
    end
  end

  // A case after the first starts from every reset, asserted wherever the case before it left the
  // traffic, with the models back at their starting settings and counts.
  task automatic restart();
    assert_resets(1, 1, 1, 1);
    #40.0;
    u_chan.defaults();
    u_bridge.defaults();
    u_host.skew_max = 0.0;
    pair_watch = 0;
    admit_track = 0;
    admit_watch = 0;
    power_on();
  endtask

  // These cases run in a process of their own, because the simulator compiles each process into
  // one C++ function, and the build time grows faster than the function.
  string own_case;
  bit own_case_done;
  event own_case_start;

  always @(own_case_start) begin
    case (own_case)
      "admit_window": run_admit_window();
      "admit_release": run_admit_release();
      "reset_fill_tail": run_reset_fill_tail();
      "reg_late": run_reg_late();
      default: fail($sformatf("no run named %s", own_case));
    endcase
    own_case_done = 1;
  end

  task automatic run_case(input string name);
    case (name)
      "smoke": run_smoke();
      "geometry": run_geometry_set();
      "strings4": run_strings4();
      "scan": run_scan();
      "failure": run_failure();
      "halts": run_halts();
      "registers": run_registers();
      "reset_chan": run_reset_chan();
      "reset_fill": run_reset_fill();
      "reset_all": run_reset_all();
      "collide": run_collide();
      "workload": run_workload();
      "hold_traffic": run_hold_traffic();
      "hold_ready_low": run_hold_ready_low();
      "hold_admit": run_hold_admit();
      "hold_edges": run_hold_edges();
      "hold_reset_chan": run_hold_reset_chan();
      "hold_reset_core": run_hold_reset_core();
      "hold_pair": run_hold_pair();
      "admit_window", "admit_release", "reset_fill_tail", "reg_late": begin
        own_case = name;
        own_case_done = 0;
        -> own_case_start;
        wait (own_case_done);
      end
      default: fail($sformatf("no run named %s", name));
    endcase
  endtask

  initial begin
    string list;
    bit holds;
    list = "smoke";
    holds = 0;
    dies_total = DIES;
    counters_total = 5;
    finished = 0;
    hold_now = '0;
    hold_empty = '0;
    pair_watch = 0;
    most_beats_after_ack = 0;
    most_words_after_ack = 0;
    longest_drain = 0.0;
    last_drain = 0.0;
    for (int c = 0; c < CHANNELS; c++) begin
      hold_watch[c] = 0;
      drained_watch[c] = 0;
    end
    last_event = 0;
    admit_check = !$test$plusargs("no_admit_check");
    admit_checks = 0;
    config_now = GEOMETRY_DEFAULT;
    for (int d = 0; d < DIES; d++) groups_planned[d] = 0;
    void'($value$plusargs("test=%s", list));
    void'($value$plusargs("max_errors=%d", max_errors));
    verbose = $test$plusargs("verbose");
    split_cases(list);
`ifndef BENCH_ENGINES
    if (N_ENGINES != DIES) fail($sformatf("N_ENGINES = %0d reaches the design only with BENCH_ENGINES defined", N_ENGINES));
`endif
    // The failure is reported after the loop, because Verilator 5.046 lost the flag set in it while
    // a $finish stood in the loop. A failing case only makes the loop skip the cases after it.
    foreach (cases[i]) begin
      longint checks;
      int accesses;
      if (errors == 0) begin
        test = cases[i];
        if (cases.size() > 1) case_name = test;
        case_start = $realtime;
        watchdog_us = watchdog_of(test);
        void'($value$plusargs("watchdog_us=%d", watchdog_us));
        if (i == 0) begin
          self_check();
          power_on();
        end else begin
          restart();
        end
        checks = admit_checks;
        accesses = u_host.accesses;
        run_case(test);
        $display("run %s: %0d admission checks, %0d register accesses, %0d words delivered", test,
                 admit_checks - checks, u_host.accesses - accesses, u_chan.words_delivered);
        if (test.substr(0, 4) == "hold_") holds = 1;
      end
    end
    if (errors != 0) begin
      $display("BENCH FAIL in case %s, %0d errors", test, errors);
      $finish;
    end
    if (holds) hold_figures();
    $display("BENCH PASS");
    $finish;
  end

endmodule
