`timescale 1ns / 1ps

module wsq_lp_reset_xsim_tb;

  localparam int SRAMS = 26;
  localparam real ARM_NS = 20.0;

  logic armed = 1'b0;
  int   watched = 0;

  wsq_reset_xsim_tb u_bench ();

  // The bench makes no SRAM access, so from the first reset on every gated SRAM clock must stay low.
  initial begin
    #(ARM_NS);
    if (u_bench.rst_core_n !== 1'b0) begin
      $error("the core reset is not asserted at %0.1f ns", ARM_NS);
    end
    armed = 1'b1;
    #1.0;
    if (watched != SRAMS) begin
      $error("%0d SRAM clock pins watched, expected %0d", watched, SRAMS);
    end else begin
      $display("SRAM CLOCKS: %0d pins watched from %0.1f ns", watched, ARM_NS);
    end
  end

endmodule

module wsq_lp_sram_clock_probe (
  input logic clk
);

  initial begin
    wait (wsq_lp_reset_xsim_tb.armed);
    wsq_lp_reset_xsim_tb.watched++;
    if (clk !== 1'b0) begin
      $error("SRAM clock %m is %b once the reset has acted", clk);
    end
  end

  always @(clk) begin
    if (wsq_lp_reset_xsim_tb.armed && clk !== 1'b0) begin
      $error("SRAM clock %m is %b at %0.3f ns, after reset and with no access", clk, $realtime);
    end
  end

endmodule

bind fakeram7_2048x39 wsq_lp_sram_clock_probe u_clock_probe (.clk(clk));
bind fakeram7_64x28 wsq_lp_sram_clock_probe u_clock_probe (.clk(clk));
