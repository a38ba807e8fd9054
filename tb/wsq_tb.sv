`timescale 1ns/1ps

`define UNTIL(condition) while (!(condition)) #5.0;
`define UNTIL_EDGE(clock, condition) while (!(condition)) @(posedge clock);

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
    u_chan.load_order($sformatf("tests/cases/pass_order_s%0d_l%0d.hex", g.strings, g.wordlines));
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
      if (!u_chan.judged[d]) continue;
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
    expect_reg(ADDR_ID, ID_VALUE, '1, {what, ": ID"});
    expect_reg(ADDR_GEOMETRY, GEOMETRY_RESET, GEOMETRY_MASK, {what, ": GEOMETRY"});
    expect_reg(ADDR_WINDOW, 32'd2, WINDOW_MASK, {what, ": WINDOW"});
    expect_reg(ADDR_STATUS, 32'd0, STATUS_MASK, {what, ": STATUS"});
    expect_counters(0, 0, 0, 0, 0, what);
    expect_reg(ADDR_ERR_INJECT, 32'd0, 32'h001F_FFFF, {what, ": ERR_INJECT"});
    expect_reg(ADDR_HALTED, 32'd0, 32'h00FF_FFFF, {what, ": HALTED"});
    expect_reg(ADDR_OCCUPANCY, 32'h30, OCCUPANCY_MASK, {what, ": OCCUPANCY"});
    for (int d = 0; d < dies_total; d += every_die ? 1 : 7) begin
      expect_reg(ADDR_DIE_STATE + 16'(4 * d), 32'd0, DIE_STATE_MASK,
                 $sformatf("%s: DIE_STATE(%0d)", what, d));
    end
  endtask

  // resets

  function automatic void core_reset_taken();
    for (int d = 0; d < DIES; d++) groups_planned[d] = 0;
    config_now = GEOMETRY_DEFAULT;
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
    for (int d = 0; d < DIES; d++) if (!u_chan.judged[d]) return 0;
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
    check_reset_registers(1, "after power-on");
    play_config_writes();

    // read-only and unmapped addresses ignore writes
    write_reg(ADDR_ID, 32'hFFFF_FFFF);
    write_reg(ADDR_LOST_PAGES, 32'hFFFF_FFFF);
    write_reg(ADDR_OCCUPANCY, 32'h0);
    write_reg(ADDR_HALTED, 32'hFFFF_FFFF);
    write_reg(ADDR_DIE_STATE + 16'd12, 32'hFFFF_FFFF);
    write_reg(16'h0034, 32'hFFFF_FFFF);
    write_reg(16'h00FC, 32'hFFFF_FFFF);
    write_reg(16'h8000, 32'hFFFF_FFFF);
    check_reset_registers(0, "after writes to read-only addresses");
    expect_reg(16'h0034, 32'd0, '1, "unmapped 0034");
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
                               input bit fab, output bit resent_same);
    logic [31:0] lost_before;
    logic [31:0] lost_after;
    logic [31:0] tags_before;
    logic [31:0] tags_after;
    longint age;
    read_reg(ADDR_LOST_PAGES, lost_before);
    read_reg(ADDR_TAG_ERRORS, tags_before);
    resent_same = 1;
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
    age = u_bridge.cycle - u_bridge.first_taken_cycle;
    pulse(core, fab, 0, 0);
    if (core) begin
      u_bridge.prefer = -1;
      return;
    end
    `UNTIL(u_bridge.accepted[d] > 0 || u_bridge.planned[d] == 0)
    #200;
    read_reg(ADDR_LOST_PAGES, lost_after);
    read_reg(ADDR_TAG_ERRORS, tags_after);
    if (age >= 8 && lost_after != lost_before + 1) begin
      fail($sformatf("rst_fab_n at beat %0d of die %0d: LOST_PAGES %0d, expected %0d", beat, d,
                     lost_after, lost_before + 1));
    end else if (lost_after < lost_before || lost_after > lost_before + 1) begin
      fail($sformatf("rst_fab_n at beat %0d of die %0d: LOST_PAGES from %0d to %0d", beat, d,
                     lost_before, lost_after));
    end
    if (tags_after != tags_before) begin
      resent_same = 0;
      u_chan.loosen_die(d);
      $display("note: after rst_fab_n the block moved die %0d past its abandoned page", d);
    end
    if (lost_after != lost_before) expect_status(32'h02, 32'h04, "page abandoned by rst_fab_n");
    u_bridge.prefer = -1;
  endtask

  task automatic run_reset_fill();
    int loose = 0;
    bit resent_same;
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
      if (d == 6 || d == 12 || d == 18 || groups_planned[d] != 0 || !u_chan.judged[d]) continue;
      u_bridge.tail_after_reset = i % 3 != 2;
      fill_reset_at(d, (i * 53 + 11 * (i / 4)) % 127, i % 4, 0, 1, resent_same);
      if (!resent_same) loose++;
    end
    for (int d = 0; d < DIES; d++) if (!u_chan.judged[d]) groups_planned[d] = 0;
    if (loose == 0) begin
      wait_done(200000, "fill resets");
      check_idle("fill resets");
      expect_count(ADDR_TAG_ERRORS, 0, 0, "TAG_ERRORS after fill resets");
    end

    // rst_core_n alone and with rst_fab_n, in mid-page and mid-traffic
    for (int i = 0; i < 4; i++) begin
      bit unused;
      configure(geometry(3, 1, 1, 1, 2));
      u_chan.stray_after_reset = 1;
      plan(0, 1);
      plan(7, 1);
      plan(14, 1);
      u_bridge.tail_after_reset = i % 2;
      fill_reset_at(21, (i * 41 + 5) % 127, i, 1, i >= 2, unused);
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
    bit resent_same;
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
    fill_reset_at(23, 60, 1, 0, 1, resent_same);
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

  // main

  initial begin
    int watchdog_us;
    dies_total = DIES;
    counters_total = 5;
    finished = 0;
    test = "smoke";
    last_event = 0;
    admit_check = !$test$plusargs("no_admit_check");
    admit_checks = 0;
    config_now = GEOMETRY_DEFAULT;
    for (int d = 0; d < DIES; d++) groups_planned[d] = 0;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("max_errors=%d", max_errors));
    verbose = $test$plusargs("verbose");
    case (test)
      "reset_fill", "reset_all", "reset_chan", "geometry": watchdog_us = 250;
      "collide": watchdog_us = 400;
      "smoke": watchdog_us = (mixed_channel() >= 0) ? 500 : 300;
      "registers": watchdog_us = 180;
      "scan": watchdog_us = 150;
      "workload": watchdog_us = 160;
      default: watchdog_us = 140;
    endcase
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    fork
      begin
        #(watchdog_us * 1000.0);
        $display("BENCH FAIL watchdog: run %s still going at %0d us", test, watchdog_us);
        report_progress();
        $finish;
      end
    join_none
`ifndef BENCH_ENGINES
    if (N_ENGINES != DIES) fail($sformatf("N_ENGINES = %0d reaches the design only with BENCH_ENGINES defined", N_ENGINES));
`endif
    self_check();
    power_on();
    case (test)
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
      default: fail($sformatf("no run named %s", test));
    endcase
    $display("run %s: %0d admission checks, %0d register accesses, %0d words delivered", test,
             admit_checks, u_host.accesses, u_chan.words_delivered);
    if (errors == 0) $display("BENCH PASS");
    $finish;
  end

endmodule
