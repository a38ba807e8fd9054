module wsq_spare_group (
  input  logic clk_i
);

  // One group of spare cells for a change in the via and metal layers. Every input is held by one
  // of the group's two tie cells, no output is connected, and each flop takes the core clock so
  // that it joins the clock tree and a scan chain. Every instance is dont_touch, so that synthesis
  // and layout keep it although nothing reads it.
  logic tie_lo;
  logic tie_hi;

  (* dont_touch = "true" *) TIELOx1_ASAP7_75t_L u_tie_lo (.L (tie_lo));
  (* dont_touch = "true" *) TIEHIx1_ASAP7_75t_L u_tie_hi (.H (tie_hi));

  (* dont_touch = "true" *) NAND2xp5_ASAP7_75t_L u_nand2_0 (.A (tie_hi), .B (tie_hi), .Y ());
  (* dont_touch = "true" *) NAND2xp5_ASAP7_75t_L u_nand2_1 (.A (tie_hi), .B (tie_hi), .Y ());
  (* dont_touch = "true" *) NOR2xp33_ASAP7_75t_L u_nor2_0 (.A (tie_lo), .B (tie_lo), .Y ());
  (* dont_touch = "true" *) NOR2xp33_ASAP7_75t_L u_nor2_1 (.A (tie_lo), .B (tie_lo), .Y ());
  (* dont_touch = "true" *) AOI22xp5_ASAP7_75t_L u_aoi22 (.A1 (tie_lo), .A2 (tie_lo), .B1 (tie_lo), .B2 (tie_lo), .Y ());
  (* dont_touch = "true" *) OAI22xp5_ASAP7_75t_L u_oai22 (.A1 (tie_hi), .A2 (tie_hi), .B1 (tie_hi), .B2 (tie_hi), .Y ());
  (* dont_touch = "true" *) XOR2xp5_ASAP7_75t_L u_xor2 (.A (tie_lo), .B (tie_lo), .Y ());
  (* dont_touch = "true" *) INVx2_ASAP7_75t_L u_inv_0 (.A (tie_lo), .Y ());
  (* dont_touch = "true" *) INVx2_ASAP7_75t_L u_inv_1 (.A (tie_lo), .Y ());
  (* dont_touch = "true" *) BUFx4_ASAP7_75t_L u_buf (.A (tie_lo), .Y ());
  (* dont_touch = "true" *) DFFHQNx1_ASAP7_75t_L u_flop_0 (.D (tie_lo), .CLK (clk_i), .QN ());
  (* dont_touch = "true" *) DFFHQNx1_ASAP7_75t_L u_flop_1 (.D (tie_lo), .CLK (clk_i), .QN ());
  (* dont_touch = "true" *) ICGx1_ASAP7_75t_L u_icg (.ENA (tie_lo), .SE (tie_lo), .CLK (tie_lo), .GCLK ());

endmodule
