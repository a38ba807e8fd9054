module engine_link_miter (
  input         core_clk,
  input         rst_core_n,
  input         rst_chan_n,
  input         scan_en_i,
  input  [3:0]  pages_per_group_i,
  input  [3:0]  strings_i,
  input  [10:0] wordlines_i,
  input         grant_i,
  input         filled_i,
  input         filled_first_i,
  input         filled_last_i,
  input  [5:0]  filled_slot_i,
  input         done_i,
  input         fail_i,
  input         resume_i,
  input         flush_i,
  input         desc_write_i,
  input  [5:0]  desc_addr_i,
  input  [22:0] other_req_i,
  input  [5:0]  link_next_i
);

  wire [60:0] gold_o;
  wire [60:0] gate_o;

  gold u_gold (
    .core_clk (core_clk), .rst_core_n (rst_core_n), .rst_chan_n (rst_chan_n), .scan_en_i (scan_en_i),
    .pages_per_group_i (pages_per_group_i), .strings_i (strings_i), .wordlines_i (wordlines_i),
    .grant_i (grant_i), .filled_i (filled_i), .filled_first_i (filled_first_i),
    .filled_last_i (filled_last_i), .filled_slot_i (filled_slot_i), .done_i (done_i), .fail_i (fail_i),
    .resume_i (resume_i), .flush_i (flush_i), .desc_write_i (desc_write_i), .desc_addr_i (desc_addr_i),
    .other_req_i (other_req_i), .link_next_i (link_next_i), .engine_o (gold_o), .quiet_o ()
  );

  gate u_gate (
    .core_clk (core_clk), .rst_core_n (rst_core_n), .rst_chan_n (rst_chan_n), .scan_en_i (scan_en_i),
    .pages_per_group_i (pages_per_group_i), .strings_i (strings_i), .wordlines_i (wordlines_i),
    .grant_i (grant_i), .filled_i (filled_i), .filled_first_i (filled_first_i),
    .filled_last_i (filled_last_i), .filled_slot_i (filled_slot_i), .done_i (done_i), .fail_i (fail_i),
    .resume_i (resume_i), .flush_i (flush_i), .desc_write_i (desc_write_i), .desc_addr_i (desc_addr_i),
    .other_req_i (other_req_i), .link_next_i (link_next_i), .engine_o (gate_o), .quiet_o ()
  );

  // reset first: both resets low through the first four steps, in which the clock rises twice
  reg [2:0] step = 3'd0;

  always @($global_clock) begin
    if (step != 3'd7) begin
      step <= step + 3'd1;
    end
  end

  always @* begin
    if (step < 3'd4) begin
      assume (!rst_core_n && !rst_chan_n);
      assume (core_clk == step[0]);
    end
    assert (gold_o == gate_o);
  end

endmodule
