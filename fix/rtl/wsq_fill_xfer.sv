module wsq_fill_xfer (
  input  logic         core_clk,
  input  logic         fab_clk,
  input  logic         core_rst,
  input  logic         fab_rst,
  input  logic         core_clear,
  input  logic         fab_clear,
  input  logic         scan_en_i,
  input  logic         beat_valid_i,
  input  logic [311:0] beat_code_i,
  input  logic [15:0]  beat_tag_i,
  input  logic         beat_first_i,
  input  logic         beat_last_i,
  output logic         core_beat_valid_o,
  output logic [311:0] core_beat_code_o,
  output logic [15:0]  core_beat_tag_o,
  output logic         core_beat_first_o,
  output logic         core_beat_last_o,
  input  logic [23:0]  admit_core_i,
  output logic [23:0]  admit_fab_o
);

  logic         fab_valid_q;
  logic         fab_toggle_q;
  logic [311:0] fab_code_q;
  logic [15:0]  fab_tag_q;
  logic         fab_first_q;
  logic         fab_last_q;
  logic         fab_clk_gated;

  logic         core_toggle_q;
  logic         core_valid_q;
  logic [311:0] core_code_q;
  logic [15:0]  core_tag_q;
  logic         core_first_q;
  logic         core_last_q;
  logic         core_clk_gated;
  logic         take;

  logic [23:0]  admit_core_q;
  logic [23:0]  admit_fab_q;

  // fab side beat register
  // only the clears empty the beat path, so that the beats that the port took before a fab reset
  // still reach the core
  always_ff @(posedge fab_clk) begin
    if (fab_clear) begin
      fab_valid_q <= 1'b0;
      fab_toggle_q <= 1'b0;
    end else begin
      fab_valid_q <= beat_valid_i;
      fab_toggle_q <= fab_toggle_q ^ beat_valid_i;
    end
  end

  wsq_clk_gate u_fab_gate (
    .clk_i     (fab_clk),
    .en_i      (beat_valid_i),
    .test_en_i (scan_en_i),
    .gclk_o    (fab_clk_gated)
  );

  always_ff @(posedge fab_clk_gated) begin
    fab_code_q <= beat_code_i;
    fab_tag_q <= beat_tag_i;
    fab_first_q <= beat_first_i;
    fab_last_q <= beat_last_i;
  end

  // core side capture
  // core_toggle_q follows the fab toggle in every cycle, clear included, so a fab
  // clear of the toggle is seen as a change only together with fab_valid_q low
  assign take = fab_valid_q & (fab_toggle_q ^ core_toggle_q) & ~core_clear;

  always_ff @(posedge core_clk) begin
    core_toggle_q <= fab_toggle_q;
  end

  always_ff @(posedge core_clk) begin
    if (core_clear) begin
      core_valid_q <= 1'b0;
    end else begin
      core_valid_q <= take;
    end
  end

  wsq_clk_gate u_core_gate (
    .clk_i     (core_clk),
    .en_i      (take),
    .test_en_i (scan_en_i),
    .gclk_o    (core_clk_gated)
  );

  always_ff @(posedge core_clk_gated) begin
    core_code_q <= fab_code_q;
    core_tag_q <= fab_tag_q;
    core_first_q <= fab_first_q;
    core_last_q <= fab_last_q;
  end

  assign core_beat_valid_o = core_valid_q;
  assign core_beat_code_o = core_code_q;
  assign core_beat_tag_o = core_tag_q;
  assign core_beat_first_o = core_first_q;
  assign core_beat_last_o = core_last_q;

  // admission vector, core to fab
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      admit_core_q <= '0;
    end else begin
      admit_core_q <= admit_core_i;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (fab_rst) begin
      admit_fab_q <= '0;
    end else begin
      admit_fab_q <= admit_core_q;
    end
  end

  assign admit_fab_o = admit_fab_q;

endmodule
