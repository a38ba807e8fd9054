`timescale 1ns/1ps

module wsq_lp_duty_probe (
  input logic clk_i,
  input logic ce_i,
  input logic we_i,
  input logic gclk
);

  // windows, given in ps by plusargs
  localparam int WINDOWS = 2;
  localparam string NAMES [WINDOWS] = '{"signoff", "spaced"};

  bit      given [WINDOWS];
  realtime from [WINDOWS];
  realtime to [WINDOWS];
  longint  cycles [WINDOWS];
  longint  enabled [WINDOWS];
  longint  reads [WINDOWS];
  longint  writes [WINDOWS];
  longint  edges [WINDOWS];

  initial begin
    longint start_ps;
    longint end_ps;
    given[0] = $value$plusargs("duty_signoff_from_ps=%d", start_ps) && $value$plusargs("duty_signoff_to_ps=%d", end_ps);
    from[0] = start_ps / 1000.0;
    to[0] = end_ps / 1000.0;
    given[1] = $value$plusargs("duty_spaced_from_ps=%d", start_ps) && $value$plusargs("duty_spaced_to_ps=%d", end_ps);
    from[1] = start_ps / 1000.0;
    to[1] = end_ps / 1000.0;
  end

  function automatic bit counting(int w);
    return given[w] && $realtime > from[w] && $realtime <= to[w];
  endfunction

  // an edge of the window takes the enable that the gate latched in the cycle before it
  always @(posedge clk_i) begin
    for (int w = 0; w < WINDOWS; w++) begin
      if (counting(w)) begin
        cycles[w]++;
        if (ce_i) enabled[w]++;
        if (ce_i && !we_i) reads[w]++;
        if (ce_i && we_i) writes[w]++;
      end
    end
  end

  always @(posedge gclk) begin
    for (int w = 0; w < WINDOWS; w++) begin
      if (counting(w)) edges[w]++;
    end
  end

  final begin
    for (int w = 0; w < WINDOWS; w++) begin
      if (given[w]) begin
        $display("DUTY %s %m cycles %0d enabled %0d reads %0d writes %0d edges %0d", NAMES[w], cycles[w],
                 enabled[w], reads[w], writes[w], edges[w]);
      end
    end
  end

endmodule

bind wsq_sram_2048x39 wsq_lp_duty_probe u_duty (.clk_i(clk_i), .ce_i(ce_i), .we_i(we_i), .gclk(gclk));
bind wsq_sram_64x28 wsq_lp_duty_probe u_duty (.clk_i(clk_i), .ce_i(ce_i), .we_i(we_i), .gclk(gclk));
