diff -ruN a/rtl/wsq.sv b/rtl/wsq.sv
--- a/rtl/wsq.sv
+++ b/rtl/wsq.sv
@@ -248,6 +248,8 @@
   logic [DATA_WIDTH-1:0]           fifo_data;
   logic [TAG_WIDTH-1:0]            fifo_meta;
   logic [NUM_CHANNELS-1:0]         reload_busy;
+  logic [NUM_CHANNELS-1:0]         chan_hold;
+  logic [NUM_CHANNELS-1:0]         chan_drained;
   logic [NUM_CHANNELS-1:0]         credit_return;
   logic [NUM_CHANNELS-1:0]         chan_active;
   logic                            corrected;
@@ -355,6 +357,7 @@
     .flush_i           (flush),
     .flush_die_i       (command_die),
     .halted_i          (halted),
+    .hold_i            (chan_hold),
     .admit_o           (admit),
     .lost_o            (lost),
     .tag_error_o       (tag_error),
@@ -494,6 +497,8 @@
     .credit_return_i (credit_return),
     .chan_active_i   (chan_active),
     .reload_busy_i   (reload_busy),
+    .hold_i          (chan_hold),
+    .drained_o       (chan_drained),
     .grant_o         (grant),
     .grant_valid_o   (grant_valid),
     .grant_bank_o    (grant_bank),
@@ -625,6 +630,8 @@
     .resume_o          (resume),
     .flush_o           (flush),
     .command_die_o     (command_die),
+    .hold_o            (chan_hold),
+    .drained_i         (chan_drained),
     .any_holding_i     (any_holding),
     .free_count_i      (free_count),
     .holding_count_i   (holding_count),
diff -ruN a/rtl/wsq_pass_select.sv b/rtl/wsq_pass_select.sv
--- a/rtl/wsq_pass_select.sv
+++ b/rtl/wsq_pass_select.sv
@@ -17,6 +17,8 @@
   input  logic [NUM_CHANNELS-1:0]         credit_return_i,
   input  logic [NUM_CHANNELS-1:0]         chan_active_i,
   input  logic [NUM_CHANNELS-1:0]         reload_busy_i,
+  input  logic [NUM_CHANNELS-1:0]         hold_i,
+  output logic [NUM_CHANNELS-1:0]         drained_o,
   output logic [N_ENGINES-1:0]            grant_o,
   output logic                            grant_valid_o,
   output logic [NUM_BANKS-1:0]            grant_bank_o,
@@ -38,6 +40,7 @@
   logic [NUM_CHANNELS-1:0] credit_init_q;
   logic [NUM_CHANNELS-1:0] chan_ok;
   logic [NUM_CHANNELS-1:0] chan_granted;
+  logic [NUM_CHANNELS-1:0] hold_q;
 
   logic [NUM_BANKS-1:0]  claim_q;
   logic [N_ENGINES-1:0]  legal;
@@ -91,10 +94,26 @@
     assign req_meta_q[e] = meta_q;
   end
 
+  // local copy of the channel hold, so that only registered state enters the channel enable
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      hold_q <= '0;
+    end else begin
+      hold_q <= hold_i;
+    end
+  end
+
   // channel credits
   always_comb begin
     for (int c = 0; c < NUM_CHANNELS; c++) begin
-      chan_ok[c] = ~credit_init_q[c] & chan_active_i[c] & (credit_q[c] != 3'd0);
+      chan_ok[c] = ~credit_init_q[c] & chan_active_i[c] & (credit_q[c] != 3'd0) & ~hold_q[c];
+    end
+  end
+
+  // a held channel is drained when its credit reload is done and every granted word has left its FIFO
+  always_comb begin
+    for (int c = 0; c < NUM_CHANNELS; c++) begin
+      drained_o[c] = hold_q[c] & ~credit_init_q[c] & (credit_q[c] == 3'(FIFO_DEPTH));
     end
   end
 
diff -ruN a/rtl/wsq_pkg.sv b/rtl/wsq_pkg.sv
--- a/rtl/wsq_pkg.sv
+++ b/rtl/wsq_pkg.sv
@@ -43,8 +43,9 @@
   localparam logic [15:0] REG_HALTED = 16'h0028;
   localparam logic [15:0] REG_DIE_CMD = 16'h002C;
   localparam logic [15:0] REG_OCCUPANCY = 16'h0030;
+  localparam logic [15:0] REG_CHAN_HOLD = 16'h0034;
   localparam logic [15:0] REG_DIE_STATE = 16'h0100;
-  localparam logic [31:0] ID_VALUE = 32'h5753_0100;
+  localparam logic [31:0] ID_VALUE = 32'h5753_0101;
 
   // STATUS bits
   localparam int STATUS_CONFIG_REFUSED = 0;
diff -ruN a/rtl/wsq_reg_if.sv b/rtl/wsq_reg_if.sv
--- a/rtl/wsq_reg_if.sv
+++ b/rtl/wsq_reg_if.sv
@@ -27,6 +27,8 @@
   output logic                    resume_o,
   output logic                    flush_o,
   output logic [4:0]              command_die_o,
+  output logic [NUM_CHANNELS-1:0] hold_o,
+  input  logic [NUM_CHANNELS-1:0] drained_i,
   input  logic                    any_holding_i,
   input  logic [5:0]              free_count_i,
   input  logic [3:0]              holding_count_i,
@@ -91,6 +93,10 @@
   // error injection
   logic [20:0]           inject_q;
 
+  // channel hold
+  logic [NUM_CHANNELS-1:0] hold_q;
+  logic                  hold_write;
+
   // status and counters
   logic [5:0]            status_q;
   logic [15:0]           lost_q;
@@ -219,6 +225,7 @@
       REG_ERR_INJECT: read_value = {11'd0, inject_q};
       REG_HALTED: read_value = {8'd0, halted_i};
       REG_OCCUPANCY: read_value = {20'd0, holding_count_i, 2'd0, free_count_i};
+      REG_CHAN_HOLD: read_value = {20'd0, drained_i, 4'd0, hold_q};
       default: begin
         if ((addr_q[15:7] == REG_DIE_STATE[15:7]) & (addr_q[1:0] == 2'd0)) begin
           for (int d = 0; d < NUM_DIES; d++) begin
@@ -280,10 +287,14 @@
   assign config_write = (state_q == COMMIT) & config_ok;
   assign config_refused = (state_q == COMMIT) & ~config_ok;
 
+  // a channel hold write takes the direct path, like an error injection write, and is never refused
+  assign hold_write = (state_q == ACCESS) & write_q & (addr_q == REG_CHAN_HOLD);
+
   assign config_enable = core_rst
                        | config_write
                        | inject_done_i
-                       | ((state_q == ACCESS) & write_q & (addr_q == REG_ERR_INJECT));
+                       | ((state_q == ACCESS) & write_q & (addr_q == REG_ERR_INJECT))
+                       | hold_write;
 
   wsq_clk_gate u_gate_config (
     .clk_i     (core_clk),
@@ -302,7 +313,11 @@
       pages_per_group_q <= RESET_PAGES_PER_GROUP;
       reserve_q <= RESET_RESERVE;
       inject_q <= '0;
+      hold_q <= '0;
     end else begin
+      if (hold_write) begin
+        hold_q <= wdata_q[NUM_CHANNELS-1:0];
+      end
       if (config_write) begin
         bits_q <= new_bits_q;
         planes_q <= new_planes_q;
@@ -330,6 +345,7 @@
   assign inject_flip_a_o = inject_q[18];
   assign inject_flip_b_o = inject_q[19];
   assign inject_arm_o = inject_q[20];
+  assign hold_o = hold_q;
 
   // die commands
   assign command = (state_q == ACCESS) & write_q & (addr_q == REG_DIE_CMD);
diff -ruN a/rtl/wsq_slot_alloc.sv b/rtl/wsq_slot_alloc.sv
--- a/rtl/wsq_slot_alloc.sv
+++ b/rtl/wsq_slot_alloc.sv
@@ -39,6 +39,7 @@
   input  logic                       flush_i,
   input  logic [4:0]                 flush_die_i,
   input  logic [NUM_DIES-1:0]        halted_i,
+  input  logic [NUM_CHANNELS-1:0]    hold_i,
   output logic [NUM_DIES-1:0]        admit_o,
   output logic                       lost_o,
   output logic                       tag_error_o,
@@ -414,6 +415,7 @@
                       & ((held_q[d] < reserve_i) | (unreserved_q != 6'd0));
         end else begin
           admit_q[d] <= ~halted_i[d]
+                      & ~hold_i[d / DIES_PER_CHANNEL]
                       & (holding_count_q < 5'(MAX_HOLDING_DIES))
                       & (unreserved_q >= reserve_i);
         end
