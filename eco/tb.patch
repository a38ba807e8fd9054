diff -ruN a/tb/wsq_tb.sv b/tb/wsq_tb.sv
--- a/tb/wsq_tb.sv
+++ b/tb/wsq_tb.sv
@@ -201,6 +201,22 @@
 
   longint status_stalls [CHANNELS];
 
+  // channel hold as the bench last wrote it, and the checks that it arms
+  logic [3:0] hold_now;
+  realtime hold_ack_at;
+  bit hold_watch [CHANNELS];
+  longint hold_beats [CHANNELS];
+  int hold_partial [CHANNELS];
+  bit drained_watch [CHANNELS];
+  longint drained_beats [CHANNELS];
+  int drained_partial [CHANNELS];
+  logic [DIES-1:0] hold_empty;
+  bit pair_watch;
+  int most_beats_after_ack;
+  int most_words_after_ack;
+  real longest_drain;
+  real last_drain;
+
   // clocks
 
   bit functional_clocks = 1'b1;
@@ -455,6 +471,7 @@
   endtask
 
   task automatic check_reset_registers(input bit every_die, input string what);
+    logic [31:0] value;
     expect_reg(ADDR_ID, ID_VALUE, '1, {what, ": ID"});
     expect_reg(ADDR_GEOMETRY, GEOMETRY_RESET, GEOMETRY_MASK, {what, ": GEOMETRY"});
     expect_reg(ADDR_WINDOW, 32'd2, WINDOW_MASK, {what, ": WINDOW"});
@@ -463,6 +480,8 @@
     expect_reg(ADDR_ERR_INJECT, 32'd0, 32'h001F_FFFF, {what, ": ERR_INJECT"});
     expect_reg(ADDR_HALTED, 32'd0, 32'h00FF_FFFF, {what, ": HALTED"});
     expect_reg(ADDR_OCCUPANCY, 32'h30, OCCUPANCY_MASK, {what, ": OCCUPANCY"});
+    read_reg(ADDR_CHAN_HOLD, value);
+    check_hold(value, 32'd0, '1, what);
     for (int d = 0; d < dies_total; d += every_die ? 1 : 7) begin
       expect_reg(ADDR_DIE_STATE + 16'(4 * d), 32'd0, DIE_STATE_MASK,
                  $sformatf("%s: DIE_STATE(%0d)", what, d));
@@ -474,6 +493,12 @@
   function automatic void core_reset_taken();
     for (int d = 0; d < DIES; d++) groups_planned[d] = 0;
     config_now = GEOMETRY_DEFAULT;
+    hold_now = '0;
+    hold_empty = '0;
+    for (int c = 0; c < CHANNELS; c++) begin
+      hold_watch[c] = 0;
+      drained_watch[c] = 0;
+    end
   endfunction
 
   task automatic assert_resets(input bit core, input bit fab, input bit chan, input bit register);
@@ -554,6 +579,9 @@
         halted[d] = u_chan.is_halted(d);
       end
       expected = admission(counts, halted, config_now);
+      for (int d = 0; d < DIES; d++) begin
+        if (hold_now[d / DIES_PER_CHANNEL] && counts[d] == 0) expected[d] = 1'b0;
+      end
       admit_checks++;
       if (fill_admit != expected) begin
         fail($sformatf("fill_admit_o %06h, expected %06h from the held pages", fill_admit,
@@ -1162,11 +1190,12 @@
     write_reg(ADDR_OCCUPANCY, 32'h0);
     write_reg(ADDR_HALTED, 32'hFFFF_FFFF);
     write_reg(ADDR_DIE_STATE + 16'd12, 32'hFFFF_FFFF);
-    write_reg(16'h0034, 32'hFFFF_FFFF);
+    write_reg(16'h0038, 32'hFFFF_FFFF);
     write_reg(16'h00FC, 32'hFFFF_FFFF);
     write_reg(16'h8000, 32'hFFFF_FFFF);
     check_reset_registers(0, "after writes to read-only addresses");
-    expect_reg(16'h0034, 32'd0, '1, "unmapped 0034");
+    expect_reg(16'h0038, 32'd0, '1, "unmapped 0038");
+    hold_fields();
     expect_reg(16'h00FC, 32'd0, '1, "unmapped 00FC");
     expect_reg(16'h0160, 32'd0, '1, "unmapped 0160");
     expect_reg(16'h8000, 32'd0, '1, "unmapped 8000");
@@ -1200,6 +1229,7 @@
     refused_in_traffic(ADDR_WINDOW, wider, ADDR_GEOMETRY, raised);
     refused_in_traffic(ADDR_GEOMETRY, geometry_word(config_now), ADDR_WINDOW, 32'd2);
     refused_in_traffic(ADDR_WINDOW, 32'd2, ADDR_GEOMETRY, GEOMETRY_RESET);
+    hold_taken_in_traffic();
     u_bridge.strays = 1;
     `UNTIL(u_bridge.stray_pages == 1 && !u_bridge.active)
     #100;
@@ -1774,6 +1804,618 @@
     else $display("FIGURE reload_cycles_per_word_spaced %0.3f", real'(SPACED_WINDOW) / real'(words));
   endtask
 
+  // channel hold
+
+  // A write that sets HOLD[c] arms the checks of channel c when the host sees reg_ack_o. A write
+  // that clears it disarms them as its request starts, because the clear can act before the
+  // acknowledge.
+  task automatic write_hold(input logic [31:0] data);
+    logic [3:0] value = data[3:0];
+    logic [3:0] raised = value & ~hold_now;
+    logic [3:0] dropped = hold_now & ~value;
+    last_event = $realtime;
+    for (int c = 0; c < CHANNELS; c++) begin
+      if (dropped[c]) begin
+        hold_watch[c] = 0;
+        drained_watch[c] = 0;
+        for (int d = c * DIES_PER_CHANNEL; d < (c + 1) * DIES_PER_CHANNEL; d++) hold_empty[d] = 0;
+      end
+    end
+    u_host.start(1, ADDR_CHAN_HOLD, data, 1);
+    @(u_host.acknowledged);
+    hold_now = value;
+    hold_ack_at = $realtime;
+    for (int c = 0; c < CHANNELS; c++) begin
+      if (raised[c]) begin
+        hold_watch[c] = 1;
+        hold_beats[c] = u_chan.beats_channel[c];
+        hold_partial[c] = (u_chan.beat[c] == 0) ? 0 : 4 - u_chan.beat[c];
+        for (int d = c * DIES_PER_CHANNEL; d < (c + 1) * DIES_PER_CHANNEL; d++) begin
+          hold_empty[d] = held(d) == 0 && !(u_bridge.active && u_bridge.die == d && u_bridge.beats_taken > 0);
+        end
+      end
+    end
+    while (!u_host.done) @(posedge host_clk);
+    if (!u_host.ok) fail("CHAN_HOLD write did not complete");
+    last_event = $realtime;
+  endtask
+
+  // unknown bits fail as well, because HOLD has a reset of its own
+  function automatic void check_hold(logic [31:0] value, logic [31:0] expected, logic [31:0] mask,
+                                     string what);
+    if ((value & mask) !== (expected & mask)) begin
+      fail($sformatf("%s: CHAN_HOLD %08h, expected %08h", what, value & mask, expected & mask));
+    end
+  endfunction
+
+  // HOLD must read as written and DRAINED only where HOLD is set. A channel that reads drained may
+  // still show the last beat of its last word at the port, and nothing after it.
+  task automatic read_hold(output logic [31:0] value, input string what);
+    u_host.start(0, ADDR_CHAN_HOLD, '0, 1);
+    @(u_host.acknowledged);
+    value = u_host.result;
+    for (int c = 0; c < CHANNELS; c++) begin
+      if (value[8 + c] && hold_now[c] && !drained_watch[c]) begin
+        drained_watch[c] = 1;
+        drained_beats[c] = u_chan.beats_channel[c];
+        drained_partial[c] = u_chan.beat[c] == 3;
+        if (u_chan.beat[c] == 1 || u_chan.beat[c] == 2) begin
+          fail($sformatf("%s: CHAN_HOLD read DRAINED[%0d] with beat %0d of a word at the port", what,
+                         c, u_chan.beat[c]));
+        end
+      end
+    end
+    while (!u_host.done) @(posedge host_clk);
+    if ((value & ~CHAN_HOLD_MASK) !== 0 || value[3:0] !== hold_now || (value[11:8] & ~value[3:0]) !== 0) begin
+      fail($sformatf("%s: CHAN_HOLD %08h with HOLD %01h written", what, value, hold_now));
+    end
+  endtask
+
+  // the figure counts from reg_ack_o of the hold, other waits from the bench's own start
+  task automatic wait_drained(input int c, input real limit_ns, input string what,
+                              input realtime since = -1.0);
+    logic [31:0] value;
+    realtime start = (since < 0.0) ? hold_ack_at : since;
+    real cycles;
+    value = '0;
+    while (!value[8 + c] && $realtime - start < limit_ns) read_hold(value, what);
+    if (!value[8 + c]) begin
+      fail($sformatf("%s: DRAINED[%0d] still 0 %0.0f ns on", what, c, limit_ns));
+      return;
+    end
+    cycles = ($realtime - start) / core_period;
+    last_drain = cycles;
+    if (since < 0.0 && cycles > longest_drain) longest_drain = cycles;
+    note($sformatf("%s: DRAINED[%0d] read after %0.1f core cycles", what, c, cycles));
+  endtask
+
+  // the channel model takes beats at the rising edge
+  always @(negedge chan_clk) begin
+    for (int c = 0; c < CHANNELS; c++) begin
+      if (hold_watch[c]) begin
+        longint beats;
+        int words;
+        beats = u_chan.beats_channel[c] - hold_beats[c];
+        words = beats > hold_partial[c] ? int'((beats - hold_partial[c] + 3) / 4) : 0;
+        if (int'(beats) > most_beats_after_ack) most_beats_after_ack = int'(beats);
+        if (words > most_words_after_ack) most_words_after_ack = words;
+        if (words > (hold_partial[c] >= 2 ? 3 : 4)) begin
+          fail($sformatf("channel %0d: %0d beats after reg_ack_o of the hold, %0d left of a word begun before it",
+                         c, beats, hold_partial[c]));
+          hold_watch[c] = 0;
+        end
+      end
+      if (drained_watch[c] && u_chan.beats_channel[c] - drained_beats[c] > drained_partial[c]) begin
+        fail($sformatf("channel %0d: beat %0d of a word after CHAN_HOLD read DRAINED[%0d]", c,
+                       (u_chan.beat[c] + 3) % 4, c));
+        drained_watch[c] = 0;
+      end
+      for (int d = c * DIES_PER_CHANNEL; pair_watch && d < (c + 1) * DIES_PER_CHANNEL; d += 2) begin
+        if (shares_engine(d) && u_chan.receiving(d) && u_chan.receiving(d + 1)) begin
+          fail($sformatf("dies %0d and %0d of one engine deliver at once", d, d + 1));
+          pair_watch = 0;
+        end
+      end
+    end
+  end
+
+  always @(posedge fab_clk) begin
+    if (rst_core_n && rst_fab_n && (fill_admit & hold_empty) != '0) begin
+      for (int d = 0; d < DIES; d++) begin
+        if (fill_admit[d] && hold_empty[d]) begin
+          fail($sformatf("die %0d admitted while channel %0d is held and the die holds no slot", d,
+                         d / DIES_PER_CHANNEL));
+        end
+      end
+      hold_empty = '0;
+    end
+  end
+
+  function automatic real words_rate(longint words, realtime span);
+    return words == 0 ? 0.0 : span / core_period / real'(words);
+  endfunction
+
+  // CHAN_HOLD holds only HOLD and DRAINED, and a write is taken whatever its other bits
+  task automatic hold_fields();
+    logic [31:0] value;
+    write_hold(32'hFFFF_FFFF);
+    read_hold(value, "CHAN_HOLD after writing all ones");
+    check_hold(value, 32'h0000_0F0F, '1, "an idle block after writing all ones");
+    write_hold(32'hFFFF_FFF5);
+    read_hold(value, "CHAN_HOLD after writing 5");
+    check_hold(value, 32'h0000_0505, '1, "an idle block after writing 5");
+    write_hold(32'hFFFF_FFF0);
+    read_hold(value, "CHAN_HOLD after writing 0");
+    check_hold(value, 32'h0, '1, "after clearing every HOLD bit");
+    expect_reg(ADDR_STATUS, 32'h00, STATUS_MASK, "STATUS after CHAN_HOLD writes");
+  endtask
+
+  // dies hold slots here, which refuses GEOMETRY and WINDOW writes but never a CHAN_HOLD write
+  task automatic hold_taken_in_traffic();
+    logic [31:0] value;
+    int holder = -1;
+    for (int d = 0; d < DIES; d++) if (held(d) > 0) holder = d;
+    if (holder < 0) fail("CHAN_HOLD in traffic: no die holds a slot");
+    write_hold(32'h2);
+    expect_status(32'h00, 32'h3C, "CHAN_HOLD write while dies hold slots");
+    read_hold(value, "CHAN_HOLD written while dies hold slots");
+    write_hold(32'h0);
+    expect_status(32'h00, 32'h3C, "CHAN_HOLD cleared while dies hold slots");
+    read_hold(value, "CHAN_HOLD cleared while dies hold slots");
+  endtask
+
+  // The held channels stop within the bound and drain, the others keep sending, and every pass that
+  // was being delivered goes on with its next word once HOLD is cleared.
+  task automatic hold_in_traffic(input logic [3:0] channels, input real span, input string what);
+    int deliveries [DIES];
+    int passes [DIES];
+    bit sending [DIES];
+    longint words [CHANNELS];
+    realtime start;
+    for (int d = 0; d < DIES; d++) begin
+      sending[d] = u_chan.receiving(d) && hold_now[d / DIES_PER_CHANNEL] == 0
+                   && channels[d / DIES_PER_CHANNEL];
+      deliveries[d] = u_chan.deliveries[d];
+      passes[d] = u_chan.next[d];
+    end
+    write_hold(hold_now | channels);
+    start = $realtime;
+    for (int c = 0; c < CHANNELS; c++) words[c] = u_chan.words_channel[c];
+    for (int c = 0; c < CHANNELS; c++) if (channels[c]) wait_drained(c, 2000.0, what);
+    while ($realtime - start < span) #20.0;
+    for (int c = 0; c < CHANNELS; c++) begin
+      real rate;
+      rate = words_rate(u_chan.words_channel[c] - words[c], $realtime - start);
+      $display("%s: channel %0d %0s, %0d words in %0.0f ns", what, c, channels[c] ? "held" : "sending",
+               u_chan.words_channel[c] - words[c], $realtime - start);
+      if (!channels[c] && (rate == 0.0 || rate > 1.1 * 4.0 * CHAN_PERIOD / core_period)) begin
+        fail($sformatf("%s: channel %0d sent %0d words in %0.0f ns while others were held", what, c,
+                       u_chan.words_channel[c] - words[c], $realtime - start));
+      end
+    end
+    write_hold(hold_now & ~channels);
+    for (int d = 0; d < DIES; d++) begin
+      if (!sending[d]) continue;
+      `UNTIL(u_chan.next[d] > passes[d] || !u_chan.judged[d])
+      if (u_chan.deliveries[d] != deliveries[d]) begin
+        fail($sformatf("%s: the held pass of die %0d was sent again instead of going on", what, d));
+      end
+    end
+  endtask
+
+  // once a run, after every case
+  task automatic hold_figures();
+    $display("FIGURE hold_beats_after_ack %0d", most_beats_after_ack);
+    $display("FIGURE hold_words_after_ack %0d", most_words_after_ack);
+    if (longest_drain > 0.0) $display("FIGURE hold_drained_cycles %0.1f", longest_drain);
+  endtask
+
+  task automatic run_hold_traffic();
+    int dies [4] = '{0, 6, 12, 18};
+    logic [31:0] value;
+    check_reset_registers(0, "after reset");
+    configure(geometry(3, 1, 1, 1, 2));
+    u_chan.delay_min = 2;
+    u_chan.delay_max = 8;
+    foreach (dies[i]) plan(dies[i], 1);
+    for (int c = 0; c < CHANNELS; c++) `UNTIL(u_chan.delivering(c) && u_chan.beats_in_delivery[c] > 400)
+    hold_in_traffic(4'b0001, 2000.0, "hold of channel 0");
+    u_chan.ready_percent[3] = 70;
+    `UNTIL(u_chan.delivering(1) && u_chan.delivering(3))
+    hold_in_traffic(4'b1010, 2000.0, "hold of channels 1 and 3");
+    u_chan.ready_percent[3] = 100;
+    wait_done(60000, "hold in traffic");
+    check_idle("hold in traffic");
+    read_hold(value, "after the holds");
+    expect_counters(0, 0, 0, 0, 0, "hold in traffic");
+    expect_reg(ADDR_STATUS, 32'd0, STATUS_MASK, "hold in traffic: STATUS");
+  endtask
+
+  function automatic bit port_stopped(int c);
+    return chan_valid[c] && !chan_ready[c] && u_chan.beat[c] == 3;
+  endfunction
+
+  task automatic let_beat_pass(input int c);
+    longint beats = u_chan.beats_channel[c];
+    int mode = u_chan.stop_before[c];
+    u_chan.stop_before[c] = 0;
+    `UNTIL_EDGE(chan_clk, u_chan.beats_channel[c] != beats)
+    u_chan.stop_before[c] = mode;
+  endtask
+
+  // The FIFO read pointer and the credit move when beat 3 is loaded into the output register, so
+  // DRAINED can read 1 while the last beat of the last word waits at the port for chan_ready_i.
+  task automatic run_hold_ready_low();
+    logic [31:0] value;
+    longint beats;
+    int words;
+    bit waiting;
+    check_reset_registers(0, "after reset");
+    configure(geometry(3, 1, 1, 1, 2));
+    u_chan.delay_min = 2;
+    u_chan.delay_max = 8;
+
+    // ready low at the last beat of C0 of die 2, and kept low past the write, its acknowledge and
+    // DRAINED
+    u_chan.stop_before[0] = 2;
+    plan(2, 1);
+    `UNTIL(port_stopped(0))
+    #100;
+    beats = u_chan.beats_channel[0];
+    write_hold(32'h1);
+    wait_drained(0, 1000.0, "ready low at the last beat");
+    #300;
+    read_hold(value, "ready low at the last beat");
+    if (!value[8] || !port_stopped(0) || u_chan.beats_channel[0] != beats) begin
+      fail($sformatf("ready low at the last beat: CHAN_HOLD %08h, %0d beats taken with ready low",
+                     value, u_chan.beats_channel[0] - beats));
+    end
+    u_chan.stop_before[0] = 0;
+    #300;
+    if (u_chan.beats_channel[0] != beats + 1) begin
+      fail($sformatf("ready low at the last beat: %0d beats after ready rose under the hold, expected the one waiting",
+                     u_chan.beats_channel[0] - beats));
+    end
+    `UNTIL(u_chan.next[2] == 1)
+    #500;
+    if (u_chan.beats_channel[0] != beats + 1) fail("ready low at the last beat: M0 of die 2 sent under the hold");
+    write_hold(32'h0);
+    $display("FIGURE hold_ready_low_last_beat_drained_cycles %0.1f", last_drain);
+
+    // ready low with the FIFO full across the write and its acknowledge, then beat 3 of every word
+    // held back until CHAN_HOLD has been read
+    plan(3, 1);
+    `UNTIL(u_chan.delivering(0) && u_chan.beats_in_delivery[0] > 200 && groups_filled[3] > 0)
+    u_chan.ready_percent[0] = 0;
+    #200;
+    beats = u_chan.beats_channel[0];
+    write_hold(32'h1);
+    read_hold(value, "ready low across the write");
+    #300;
+    read_hold(value, "ready low across the write");
+    if (u_chan.beats_channel[0] != beats) fail("ready low across the write: beats taken with ready low");
+    u_chan.stop_before[0] = 1;
+    u_chan.ready_percent[0] = 100;
+    waiting = 0;
+    words = 0;
+    while (!waiting && words < 6) begin
+      realtime start = $realtime;
+      while (!port_stopped(0) && $realtime - start < 500.0) #1.0;
+      if (!port_stopped(0)) break;
+      #100;
+      read_hold(value, "beat 3 held back");
+      if (value[8]) waiting = 1;
+      else begin
+        let_beat_pass(0);
+        words++;
+      end
+    end
+    if (!waiting) begin
+      fail($sformatf("ready low in front of beat 3: DRAINED[0] did not read 1 with the last beat waiting, %0d words sent",
+                     words + 1));
+    end
+    $display("hold with ready low: %0d words after reg_ack_o, DRAINED read with beat 3 of the last one waiting",
+             words + 1);
+    $display("FIGURE hold_ready_low_words %0d", words + 1);
+    #300;
+    u_chan.stop_before[0] = 0;
+    #300;
+    if (u_chan.beats_channel[0] != drained_beats[0] + 1) begin
+      fail("ready low in front of beat 3: the beat waiting with DRAINED was not the last");
+    end
+    write_hold(32'h0);
+    wait_done(60000, "hold with ready low");
+    check_idle("hold with ready low");
+    expect_counters(0, 0, 0, 0, 0, "hold with ready low");
+    expect_reg(ADDR_STATUS, 32'd0, STATUS_MASK, "hold with ready low: STATUS");
+  endtask
+
+  // At R = 6 and W = 2 eight dies fill the buffer, so held dies admitted without slots would take the
+  // holder places of the other channels. Die 0 holds slots when channel 0 is held and may fill its
+  // group. The pages of dies 1 to 5 stand first at the fill port throughout.
+  task automatic run_hold_admit();
+    int others [6] = '{6, 7, 12, 13, 18, 19};
+    longint words [CHANNELS];
+    realtime start;
+    logic [31:0] value;
+    check_reset_registers(0, "after reset");
+    configure(geometry(3, 1, 1, 1, 2));
+    u_chan.delay_min = 2;
+    u_chan.delay_max = 8;
+    u_bridge.round_robin = 0;
+    for (int d = 0; d < DIES; d++) u_bridge.rank[d] = d;
+    plan(0, 1);
+    `UNTIL(u_bridge.accepted[0] == 1)
+    write_hold(32'h1);
+    read_hold(value, "hold with die 0 holding a page");
+    if (!hold_empty[1] || hold_empty[0]) fail("admission under a hold: die 0 holds no slot, or die 1 does");
+    for (int d = 1; d < DIES_PER_CHANNEL; d++) plan(d, 1);
+    foreach (others[i]) plan(others[i], 1);
+    foreach (others[i]) `UNTIL(groups_filled[others[i]] > 0)
+    `UNTIL(u_bridge.accepted[0] == pages_per_group(config_now))
+    start = $realtime;
+    for (int c = 0; c < CHANNELS; c++) words[c] = u_chan.words_channel[c];
+    #3000;
+    for (int d = 1; d < DIES_PER_CHANNEL; d++) begin
+      if (u_bridge.accepted[d] != 0) fail($sformatf("admission under a hold: a page of die %0d was filled", d));
+    end
+    if (u_chan.words_channel[0] != words[0]) fail("admission under a hold: channel 0 sent words");
+    for (int c = 1; c < CHANNELS; c++) begin
+      real rate;
+      rate = words_rate(u_chan.words_channel[c] - words[c], $realtime - start);
+      $display("admission under a hold: channel %0d, %0d words in %0.0f ns", c,
+               u_chan.words_channel[c] - words[c], $realtime - start);
+      if (rate == 0.0 || rate > 1.1 * 4.0 * CHAN_PERIOD / core_period) begin
+        fail($sformatf("admission under a hold: channel %0d sent %0d words in %0.0f ns", c,
+                       u_chan.words_channel[c] - words[c], $realtime - start));
+      end
+    end
+    $display("FIGURE hold_admit_other_cycles_per_word %0.2f",
+             words_rate(u_chan.words_channel[1] + u_chan.words_channel[2] + u_chan.words_channel[3]
+                        - words[1] - words[2] - words[3], $realtime - start) * 3.0);
+
+    // a page of die 1 offered against its low bit waits until the hold is cleared
+    u_bridge.force_die = 1;
+    `UNTIL_EDGE(fab_clk, u_bridge.active && u_bridge.die == 1)
+    #500;
+    if (fill_admit[1] || u_bridge.beats_taken > 2 || fill_ready) begin
+      fail($sformatf("admission under a hold: %0d beats of die 1 taken, fill_admit_o %06h",
+                     u_bridge.beats_taken, fill_admit));
+    end
+    for (int d = 2; d < DIES_PER_CHANNEL; d++) begin
+      u_bridge.planned[d] = 0;
+      groups_planned[d] = 0;
+    end
+    write_hold(32'h0);
+    wait_done(80000, "admission under a hold");
+    check_idle("admission under a hold");
+    expect_counters(0, 0, 0, 0, 0, "admission under a hold");
+    expect_reg(ADDR_STATUS, 32'd0, STATUS_MASK, "admission under a hold: STATUS");
+  endtask
+
+  task automatic wait_fill(input real limit_ns);
+    realtime start = $realtime;
+    while (!(u_bridge.active && u_bridge.beat < 40) && $realtime - start < limit_ns) #2.0;
+  endtask
+
+  task automatic wait_word(input int c, input real limit_ns);
+    realtime start = $realtime;
+    `UNTIL_EDGE(chan_clk, u_chan.beat[c] == 1 || $realtime - start > limit_ns)
+  endtask
+
+  // HOLD of channel 1 is set and cleared in traffic with random ready, to reach pass select at the
+  // edge of a grant to the channel and in a cycle in which a fill claims the bank of a held request,
+  // both when set and when cleared. Grants and claims do not show at the ports, and the bench does
+  // not see the edges met. Each write starts a stepped number of core cycles after a word at the
+  // channel port or a fill beat, over a word time at the port (11 core cycles), and the holds are
+  // many, so that the edges fall among them.
+  // A new page goes to a bank that no engine reads while one has a free slot. The group of die 6
+  // is filled first, into the lowest bank, and the other dies follow one group at a time, so that
+  // their engines soon read the other two banks and the later groups are written into the lowest
+  // bank beside the held pass.
+  task automatic run_hold_edges();
+    int order [7] = '{6, 0, 12, 18, 1, 13, 19};
+    int steps = 12;
+    int holds = 0;
+    logic [31:0] value;
+    check_reset_registers(0, "after reset");
+    configure(geometry(3, 1, 1, 1, 2));
+    u_chan.delay_min = 2;
+    u_chan.delay_max = 8;
+    u_chan.ready_percent[1] = 75;
+    u_bridge.round_robin = 0;
+    foreach (order[i]) begin
+      for (int r = 0; r < DIES; r++) begin
+        if (u_bridge.rank[r] == order[i]) begin
+          u_bridge.rank[r] = u_bridge.rank[i];
+          u_bridge.rank[i] = order[i];
+        end
+      end
+    end
+    plan(6, 1);
+    `UNTIL(u_chan.delivering(1))
+
+    // offsets from words at the channel port
+    for (int k = 0; k < steps; k++) begin
+      wait_word(1, 1000.0);
+      repeat (k) @(posedge core_clk);
+      write_hold(32'h2);
+      repeat ((5 * k) % steps) @(posedge core_clk);
+      write_hold(32'h0);
+      holds++;
+    end
+
+    // offsets from fill beats, while the other groups are filled
+    for (int i = 1; i < 7; i++) plan(order[i], 1);
+    while (u_bridge.remaining() > 0) begin
+      wait_fill(1000.0);
+      repeat (holds % steps) @(posedge core_clk);
+      write_hold(32'h2);
+      repeat ((7 * holds + 3) % steps) @(posedge core_clk);
+      write_hold(32'h0);
+      holds++;
+    end
+    $display("FIGURE hold_edges_holds %0d", holds);
+    u_chan.ready_percent[1] = 100;
+    wait_done(100000, "hold edges");
+    check_idle("hold edges");
+    read_hold(value, "after the hold edges");
+    expect_counters(0, 0, 0, 0, 0, "hold edges");
+    expect_reg(ADDR_STATUS, 32'd0, STATUS_MASK, "hold edges: STATUS");
+  endtask
+
+  // rst_chan_n is one port for all four channels. Under a hold of channel 0 the passes of the other
+  // channels must be issued again at once, and those of channel 0 only when HOLD is cleared.
+  task automatic hold_channel_reset(input bit drained_first, input string what, inout real longest);
+    int started [DIES];
+    bit outstanding [DIES];
+    realtime released;
+    logic [31:0] value;
+    write_hold(32'h1);
+    if (drained_first) wait_drained(0, 2000.0, what);
+    for (int d = 0; d < DIES; d++) begin
+      outstanding[d] = u_chan.receiving(d) || (u_chan.state_name(d) == "ANSWER");
+    end
+    assert_resets(0, 0, 1, 0);
+    #60.0;
+    read_hold(value, {what, ", in the channel reset"});
+    if (value[8]) fail($sformatf("%s: DRAINED[0] read 1 during the channel reset", what));
+    release_resets(0, 0, 1, 0);
+    released = $realtime;
+    for (int d = 0; d < DIES; d++) started[d] = u_chan.deliveries[d];
+    for (int c = 1; c < CHANNELS; c++) begin
+      bit waiting = 0;
+      bit resumed = 0;
+      for (int d = c * DIES_PER_CHANNEL; d < (c + 1) * DIES_PER_CHANNEL; d++) waiting |= outstanding[d];
+      if (!waiting) continue;
+      while (!resumed && $realtime - released < 2000.0) begin
+        for (int d = c * DIES_PER_CHANNEL; d < (c + 1) * DIES_PER_CHANNEL; d++) begin
+          resumed |= u_chan.deliveries[d] != started[d];
+        end
+        if (!resumed) #2.0;
+      end
+      if (!resumed) fail($sformatf("%s: no pass of channel %0d issued again within 2 us of the release", what, c));
+      else if (($realtime - released) / core_period > longest) longest = ($realtime - released) / core_period;
+    end
+    wait_drained(0, 2000.0, {what, ", after the channel reset"}, released);
+    while ($realtime - released < 2000.0) #20.0;
+    for (int d = 0; d < DIES_PER_CHANNEL; d++) begin
+      if (u_chan.deliveries[d] != started[d]) fail($sformatf("%s: die %0d delivered under the hold", what, d));
+    end
+    $display("%s: passes of channels 1 to 3 issued again within %0.1f core cycles of the release",
+             what, longest);
+    write_hold(32'h0);
+  endtask
+
+  task automatic run_hold_reset_chan();
+    int dies [4] = '{0, 6, 12, 18};
+    real longest = 0.0;
+    check_reset_registers(0, "after reset");
+    configure(geometry(3, 1, 1, 1, 2));
+    u_chan.delay_min = 2;
+    u_chan.delay_max = 8;
+    foreach (dies[i]) plan(dies[i], 1);
+    for (int c = 0; c < CHANNELS; c++) `UNTIL(u_chan.delivering(c) && u_chan.beats_in_delivery[c] > 200)
+    hold_channel_reset(1, "channel reset after DRAINED", longest);
+    for (int c = 0; c < CHANNELS; c++) `UNTIL(u_chan.delivering(c) && u_chan.beats_in_delivery[c] > 200)
+    hold_channel_reset(0, "channel reset right after the hold", longest);
+    wait_done(80000, "channel resets under a hold");
+    check_idle("channel resets under a hold");
+    expect_count(ADDR_UNMATCHED, 0, u_chan.answers_at_risk, "channel resets under a hold: UNMATCHED_STATUS");
+    expect_counters(0, 0, 0, -1, 0, "channel resets under a hold");
+    $display("FIGURE hold_reset_reissue_cycles %0.1f", longest);
+  endtask
+
+  // HOLD and DRAINED are reset by rst_core_n only
+  task automatic run_hold_reset_core();
+    int dies [4] = '{0, 6, 12, 18};
+    logic [31:0] value;
+    check_reset_registers(0, "after reset");
+    configure(geometry(3, 1, 1, 1, 2));
+    u_chan.delay_min = 2;
+    u_chan.delay_max = 8;
+    foreach (dies[i]) plan(dies[i], 1);
+    `UNTIL(u_bridge.remaining() == 0 && u_bridge.idle())
+    `UNTIL(u_chan.delivering(0) && u_chan.delivering(2))
+    write_hold(32'h5);
+    wait_drained(0, 2000.0, "hold of channels 0 and 2");
+    wait_drained(2, 2000.0, "hold of channels 0 and 2");
+    pulse(0, 0, 0, 1);
+    #100;
+    read_hold(value, "after rst_reg_n");
+    check_hold(value, 32'h0505, '1, "after rst_reg_n");
+    pulse(0, 1, 0, 0);
+    #300;
+    read_hold(value, "after rst_fab_n");
+    check_hold(value, 32'h0505, '1, "after rst_fab_n");
+    pulse(0, 0, 1, 0);
+    #100;
+    read_hold(value, "after rst_chan_n");
+    check_hold(value, 32'h0005, 32'h0F, "after rst_chan_n");
+    wait_drained(0, 2000.0, "after rst_chan_n", $realtime);
+    wait_drained(2, 2000.0, "after rst_chan_n", $realtime);
+    u_chan.stray_after_reset = 0;
+    pulse(1, 0, 0, 0);
+    #200;
+    check_reset_registers(0, "after rst_core_n under a hold");
+    configure(geometry(3, 1, 1, 1, 2));
+    foreach (dies[i]) plan(dies[i], 1);
+    wait_done(60000, "after rst_core_n under a hold");
+    check_idle("after rst_core_n under a hold");
+  endtask
+
+  // Dies 0 and 1 share an engine below 24 engines, and its word pointer stays with the die whose
+  // pass is held, so the partner waits with it. With 24 engines they are two dies of one channel.
+  // Both dies hold the slots of their group, and stay admitted, under the holds.
+  task automatic run_hold_pair();
+    logic [31:0] value;
+    int deliveries [2];
+    check_reset_registers(0, "after reset");
+    configure(geometry(3, 1, 1, 1, 2));
+    u_chan.delay_min = 2;
+    u_chan.delay_max = 8;
+    pair_watch = 1;
+    $display("dies 0 and 1 %0s", shares_engine(0) ? "share an engine" : "have an engine each");
+
+    // one die sends while the other is ready
+    u_chan.hold_all = 1;
+    plan(0, 1);
+    plan(1, 1);
+    `UNTIL(groups_filled[0] > 0 && groups_filled[1] > 0 && u_chan.delivering(0) && u_chan.beats_in_delivery[0] > 300)
+    deliveries[0] = u_chan.deliveries[0];
+    deliveries[1] = u_chan.deliveries[1];
+    write_hold(32'h1);
+    if (shares_engine(0) && !(u_chan.receiving(0) ^ u_chan.receiving(1))) begin
+      fail("pair under a hold: the hold did not find one die of the pair sending and the other ready");
+    end
+    wait_drained(0, 2000.0, "pair under a hold");
+    #2000;
+    if (u_chan.deliveries[0] != deliveries[0] || u_chan.deliveries[1] != deliveries[1]) begin
+      fail("pair under a hold: a pass started on the held channel");
+    end
+    write_hold(32'h0);
+
+    // both dies ready under the hold, once the answers of both coarse passes are given
+    `UNTIL(u_chan.held_count() == 2)
+    write_hold(32'h1);
+    u_chan.hold_all = 0;
+    u_chan.release_held();
+    `UNTIL(u_chan.next[0] == 1 && u_chan.next[1] == 1)
+    deliveries[0] = u_chan.deliveries[0];
+    deliveries[1] = u_chan.deliveries[1];
+    #2000;
+    if (u_chan.deliveries[0] != deliveries[0] || u_chan.deliveries[1] != deliveries[1]) begin
+      fail("pair under a hold: M0 started on the held channel");
+    end
+    read_hold(value, "pair ready under a hold");
+    if (!value[8]) fail("pair under a hold: DRAINED[0] 0 with nothing granted");
+    write_hold(32'h0);
+    wait_done(80000, "pair under a hold");
+    check_idle("pair under a hold");
+    pair_watch = 0;
+    expect_counters(0, 0, 0, 0, 0, "pair under a hold");
+  endtask
+
   // scan mode
 
   task automatic stop_functional_clocks();
@@ -1902,44 +2544,55 @@
 
   // main
 
-  initial begin
-    int watchdog_us;
-    dies_total = DIES;
-    counters_total = 5;
-    finished = 0;
-    test = "smoke";
-    last_event = 0;
-    admit_check = !$test$plusargs("no_admit_check");
-    admit_checks = 0;
-    config_now = GEOMETRY_DEFAULT;
-    for (int d = 0; d < DIES; d++) groups_planned[d] = 0;
-    void'($value$plusargs("test=%s", test));
-    void'($value$plusargs("max_errors=%d", max_errors));
-    verbose = $test$plusargs("verbose");
-    case (test)
-      "reset_fill", "reset_all", "reset_chan", "geometry": watchdog_us = 250;
-      "collide": watchdog_us = 400;
-      "smoke": watchdog_us = (mixed_channel() >= 0) ? 500 : 300;
-      "registers": watchdog_us = 180;
-      "scan": watchdog_us = 150;
-      "workload": watchdog_us = 160;
-      default: watchdog_us = 140;
-    endcase
-    void'($value$plusargs("watchdog_us=%d", watchdog_us));
-    fork
-      begin
-        #(watchdog_us * 1000.0);
-        $display("BENCH FAIL watchdog: run %s still going at %0d us", test, watchdog_us);
-        report_progress();
-        $finish;
+  // +test= names one case or several, separated by commas
+  string cases [$];
+  int watchdog_us = 0;
+  realtime case_start = 0.0;
+
+  function automatic void split_cases(string list);
+    int first = 0;
+    for (int i = 0; i <= list.len(); i++) begin
+      if (i == list.len() || list.getc(i) == ",") begin
+        cases.push_back(list.substr(first, i - 1));
+        first = i + 1;
       end
-    join_none
-`ifndef BENCH_ENGINES
-    if (N_ENGINES != DIES) fail($sformatf("N_ENGINES = %0d reaches the design only with BENCH_ENGINES defined", N_ENGINES));
-`endif
-    self_check();
+    end
+  endfunction
+
+  function automatic int watchdog_of(string name);
+    case (name)
+      "reset_fill", "reset_all", "reset_chan", "geometry": return 250;
+      "collide": return 400;
+      "smoke": return (mixed_channel() >= 0) ? 500 : 300;
+      "registers": return 180;
+      "scan": return 150;
+      "workload": return 160;
+      default: return 140;
+    endcase
+  endfunction
+
+  always begin
+    #1000.0;
+    if (watchdog_us > 0 && $realtime - case_start >= watchdog_us * 1000.0) begin
+      $display("BENCH FAIL watchdog: run %s still going %0d us after its start", test, watchdog_us);
+      report_progress();
+      $finish;
+    end
+  end
+
+  // A case after the first starts from every reset, asserted wherever the case before it left the
+  // traffic, with the models back at their starting settings and counts.
+  task automatic restart();
+    assert_resets(1, 1, 1, 1);
+    #40.0;
+    u_chan.defaults();
+    u_bridge.defaults();
+    pair_watch = 0;
     power_on();
-    case (test)
+  endtask
+
+  task automatic run_case(input string name);
+    case (name)
       "smoke": run_smoke();
       "geometry": run_geometry_set();
       "strings4": run_strings4();
@@ -1952,11 +2605,79 @@
       "reset_all": run_reset_all();
       "collide": run_collide();
       "workload": run_workload();
-      default: fail($sformatf("no run named %s", test));
+      "hold_traffic": run_hold_traffic();
+      "hold_ready_low": run_hold_ready_low();
+      "hold_admit": run_hold_admit();
+      "hold_edges": run_hold_edges();
+      "hold_reset_chan": run_hold_reset_chan();
+      "hold_reset_core": run_hold_reset_core();
+      "hold_pair": run_hold_pair();
+      default: fail($sformatf("no run named %s", name));
     endcase
-    $display("run %s: %0d admission checks, %0d register accesses, %0d words delivered", test,
-             admit_checks, u_host.accesses, u_chan.words_delivered);
-    if (errors == 0) $display("BENCH PASS");
+  endtask
+
+  initial begin
+    string list;
+    bit holds;
+    list = "smoke";
+    holds = 0;
+    dies_total = DIES;
+    counters_total = 5;
+    finished = 0;
+    hold_now = '0;
+    hold_empty = '0;
+    pair_watch = 0;
+    most_beats_after_ack = 0;
+    most_words_after_ack = 0;
+    longest_drain = 0.0;
+    last_drain = 0.0;
+    for (int c = 0; c < CHANNELS; c++) begin
+      hold_watch[c] = 0;
+      drained_watch[c] = 0;
+    end
+    last_event = 0;
+    admit_check = !$test$plusargs("no_admit_check");
+    admit_checks = 0;
+    config_now = GEOMETRY_DEFAULT;
+    for (int d = 0; d < DIES; d++) groups_planned[d] = 0;
+    void'($value$plusargs("test=%s", list));
+    void'($value$plusargs("max_errors=%d", max_errors));
+    verbose = $test$plusargs("verbose");
+    split_cases(list);
+`ifndef BENCH_ENGINES
+    if (N_ENGINES != DIES) fail($sformatf("N_ENGINES = %0d reaches the design only with BENCH_ENGINES defined", N_ENGINES));
+`endif
+    // The failure is reported after the loop, because Verilator 5.046 lost the flag set in it while
+    // a $finish stood in the loop. A failing case only makes the loop skip the cases after it.
+    foreach (cases[i]) begin
+      longint checks;
+      int accesses;
+      if (errors == 0) begin
+        test = cases[i];
+        if (cases.size() > 1) case_name = test;
+        case_start = $realtime;
+        watchdog_us = watchdog_of(test);
+        void'($value$plusargs("watchdog_us=%d", watchdog_us));
+        if (i == 0) begin
+          self_check();
+          power_on();
+        end else begin
+          restart();
+        end
+        checks = admit_checks;
+        accesses = u_host.accesses;
+        run_case(test);
+        $display("run %s: %0d admission checks, %0d register accesses, %0d words delivered", test,
+                 admit_checks - checks, u_host.accesses - accesses, u_chan.words_delivered);
+        if (test.substr(0, 4) == "hold_") holds = 1;
+      end
+    end
+    if (errors != 0) begin
+      $display("BENCH FAIL in case %s, %0d errors", test, errors);
+      $finish;
+    end
+    if (holds) hold_figures();
+    $display("BENCH PASS");
     $finish;
   end
 
diff -ruN a/tb/wsq_tb_bridge.sv b/tb/wsq_tb_bridge.sv
--- a/tb/wsq_tb_bridge.sv
+++ b/tb/wsq_tb_bridge.sv
@@ -85,6 +85,21 @@
   bit power_on;
 
   initial begin
+    for (int d = 0; d < DIES; d++) epoch[d] = 0;
+    cycle = 0;
+    core_low_before = 1;
+    reset_edges = 0;
+    power_on = 1;
+    valid = 0;
+    data = '0;
+    tag = '0;
+    first = 0;
+    last = 0;
+    defaults();
+  end
+
+  // settings, state and records as at power-on, also for a case that follows another in one run
+  function automatic void defaults();
     ppg = 3;
     round_robin = 1;
     prefer = -1;
@@ -103,7 +118,6 @@
     for (int d = 0; d < DIES; d++) begin
       planned[d] = 0;
       rank[d] = d;
-      epoch[d] = 0;
       clear_die(d);
     end
     active = 0;
@@ -120,7 +134,6 @@
     stall = 0;
     idle_wait = 0;
     pointer = 0;
-    cycle = 0;
     first_taken_cycle = 0;
     last_page_cycle = -1000;
     release_cycle = 0;
@@ -140,15 +153,7 @@
     tail_group = 0;
     tail_page = 0;
     tail_beat = 0;
-    core_low_before = 1;
-    reset_edges = 0;
-    power_on = 1;
-    valid = 0;
-    data = '0;
-    tag = '0;
-    first = 0;
-    last = 0;
-  end
+  endfunction
 
   function automatic void clear_die(int d);
     next_group[d] = 0;
diff -ruN a/tb/wsq_tb_chan.sv b/tb/wsq_tb_chan.sv
--- a/tb/wsq_tb_chan.sv
+++ b/tb/wsq_tb_chan.sv
@@ -47,6 +47,8 @@
   // due go first. A channel answers each die's status read on its own, so one withheld answer
   // does not stop the others.
   bit pass_held;
+  // ready is held low in front of beat 3 of every word (1) or of the last word of a delivery (2)
+  int stop_before [CHANNELS];
 
   // state of every die
   die_state_t state [DIES];
@@ -92,6 +94,7 @@
   longint cycle;
   longint words_delivered;
   longint words_channel [CHANNELS];
+  longint beats_channel [CHANNELS];
   longint beats_in_delivery [CHANNELS];
   int strays_safe;
   int strays_unsafe;
@@ -109,6 +112,17 @@
   bit power_on;
 
   initial begin
+    for (int d = 0; d < DIES; d++) epoch[d] = 0;
+    cycle = 0;
+    core_low_before = 1;
+    chan_low_before = 1;
+    reset_edges = 0;
+    power_on = 1;
+    defaults();
+  end
+
+  // settings, state and counts as at power-on, also for a case that follows another in one run
+  function automatic void defaults();
     ppg = 3;
     order_length = 0;
     for (int i = 0; i < ORDER_DEPTH; i++) order[i] = 16'hFFFF;
@@ -127,10 +141,11 @@
       stray_cycle[c] = -1000;
       stray_due[c] = 0;
       words_channel[c] = 0;
+      beats_channel[c] = 0;
+      stop_before[c] = 0;
       beats_in_delivery[c] = 0;
     end
     for (int d = 0; d < DIES; d++) begin
-      epoch[d] = 0;
       fail_at[d] = -1;
       latency_max[d] = 0;
       latency_count[d] = 0;
@@ -139,7 +154,6 @@
     end
     clear_channels();
     injections = 0;
-    cycle = 0;
     words_delivered = 0;
     strays_safe = 0;
     strays_unsafe = 0;
@@ -148,11 +162,7 @@
     answers_kept = 0;
     answers_withdrawn = 0;
     last_handover_cycle = -1000;
-    core_low_before = 1;
-    chan_low_before = 1;
-    reset_edges = 0;
-    power_on = 1;
-  end
+  endfunction
 
   function automatic void clear_die(int d);
     state[d] = IDLE;
@@ -297,6 +307,13 @@
     return 0;
   endfunction
 
+  function automatic bit stopped(int c);
+    int d = word_die[c];
+    if (stop_before[c] == 0 || beat[c] != 3) return 0;
+    if (stop_before[c] == 1) return 1;
+    return d < DIES && state[d] == RECEIVE && word[d] == WORDS - 1 && page[d] == ppg - 1;
+  endfunction
+
   function automatic bit answering(int c);
     for (int l = 0; l < DIES_PER_CHANNEL; l++) begin
       if (state[c * DIES_PER_CHANNEL + l] == ANSWER) return 1;
@@ -600,6 +617,7 @@
     end
     d = word_die[c];
     beats_in_delivery[c]++;
+    beats_channel[c]++;
     if (d < DIES && judged[d] && state[d] == RECEIVE) begin
       w = word[d];
       if (t[13] != (beat[c] == 0 && w == 0)) begin
@@ -709,7 +727,7 @@
           stat_valid[c] <= 1'b1;
           stat_data[16*c +: 16] <= pending[c][0].word;
         end
-        ready[c] <= 1'($urandom_range(99) < ready_percent[c]);
+        ready[c] <= 1'($urandom_range(99) < ready_percent[c]) & !stopped(c);
       end
     end
     core_low_before <= core_low;
diff -ruN a/tb/wsq_tb_host.sv b/tb/wsq_tb_host.sv
--- a/tb/wsq_tb_host.sv
+++ b/tb/wsq_tb_host.sv
@@ -35,6 +35,7 @@
   int reset_edges;
   bit power_on;
   int accesses;
+  event acknowledged;
 
   initial begin
     requested = 0;
@@ -113,6 +114,7 @@
           finish(0);
         end else if (ack) begin
           result = rdata;
+          -> acknowledged;
           req <= 1'b0;
           waited = 0;
           phase = RELEASE;
diff -ruN a/tb/wsq_tb_pkg.sv b/tb/wsq_tb_pkg.sv
--- a/tb/wsq_tb_pkg.sv
+++ b/tb/wsq_tb_pkg.sv
@@ -28,9 +28,10 @@
   localparam logic [15:0] ADDR_HALTED = 16'h0028;
   localparam logic [15:0] ADDR_DIE_CMD = 16'h002C;
   localparam logic [15:0] ADDR_OCCUPANCY = 16'h0030;
+  localparam logic [15:0] ADDR_CHAN_HOLD = 16'h0034;
   localparam logic [15:0] ADDR_DIE_STATE = 16'h0100;
 
-  localparam logic [31:0] ID_VALUE = 32'h5753_0100;
+  localparam logic [31:0] ID_VALUE = 32'h5753_0101;
   localparam logic [31:0] GEOMETRY_RESET = 32'h0001_002B;
   localparam logic [31:0] GEOMETRY_MASK = 32'h001F_FDFF;
   localparam logic [31:0] WINDOW_MASK = 32'h0000_001F;
@@ -38,6 +39,7 @@
   localparam logic [31:0] COUNTER_MASK = 32'h0000_FFFF;
   localparam logic [31:0] OCCUPANCY_MASK = 32'h0000_0F3F;
   localparam logic [31:0] DIE_STATE_MASK = 32'h0001_FFFF;
+  localparam logic [31:0] CHAN_HOLD_MASK = 32'h0000_0F0F;
 
   localparam int STATUS_CONFIG_REFUSED = 0;
   localparam int STATUS_PAGE_LOST = 1;
@@ -63,13 +65,16 @@
   int errors = 0;
   int max_errors = 1;
   bit verbose = 0;
+  // the case now running, where +test= names several
+  string case_name = "";
 
   function automatic void note(string message);
     if (verbose) $display("%0.3f ns: %s", $realtime, message);
   endfunction
 
   function automatic void fail(string message);
-    $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
+    if (case_name == "") $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
+    else $display("BENCH FAIL %0.3f ns in case %s: %s", $realtime, case_name, message);
     errors++;
     if (errors >= max_errors) begin
       $display("BENCH FAIL stopping after %0d errors", errors);
