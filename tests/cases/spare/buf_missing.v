// group 0 has lost its u_buf
module wsq(core_clk, scan_en_i, scan_in_i);
  input core_clk;
  input scan_en_i;
  input [0:0] scan_in_i;
  wire spare_0_tie_lo;
  wire spare_0_tie_hi;
  wire spare_1_tie_lo;
  wire spare_1_tie_hi;
  wire rev_bit_0;
  wire rev_unused_0;
  wire rev_read_0;
  wire rev_bit_1;
  wire rev_unused_1;
  wire rev_read_1;
  wire rev_bit_2;
  wire rev_unused_2;
  wire rev_read_2;
  wire rev_bit_3;
  wire rev_unused_3;
  wire rev_read_3;
  wire rev_bit_4;
  wire rev_unused_4;
  wire rev_read_4;
  wire rev_bit_5;
  wire rev_unused_5;
  wire rev_read_5;
  wire rev_bit_6;
  wire rev_unused_6;
  wire rev_read_6;
  wire rev_bit_7;
  wire rev_unused_7;
  wire rev_read_7;
  TIELOx1_ASAP7_75t_L \g_spare[0].u_group.u_tie_lo  (
    .L(spare_0_tie_lo)
  );
  TIEHIx1_ASAP7_75t_L \g_spare[0].u_group.u_tie_hi  (
    .H(spare_0_tie_hi)
  );
  NAND2xp5_ASAP7_75t_L \g_spare[0].u_group.u_nand2_0  (
    .A(spare_0_tie_hi),
    .B(spare_0_tie_hi)
  );
  NAND2xp5_ASAP7_75t_L \g_spare[0].u_group.u_nand2_1  (
    .A(spare_0_tie_hi),
    .B(spare_0_tie_hi)
  );
  NOR2xp33_ASAP7_75t_L \g_spare[0].u_group.u_nor2_0  (
    .A(spare_0_tie_lo),
    .B(spare_0_tie_lo)
  );
  NOR2xp33_ASAP7_75t_L \g_spare[0].u_group.u_nor2_1  (
    .A(spare_0_tie_lo),
    .B(spare_0_tie_lo)
  );
  AOI22xp5_ASAP7_75t_L \g_spare[0].u_group.u_aoi22  (
    .A1(spare_0_tie_lo),
    .A2(spare_0_tie_lo),
    .B1(spare_0_tie_lo),
    .B2(spare_0_tie_lo)
  );
  OAI22xp5_ASAP7_75t_L \g_spare[0].u_group.u_oai22  (
    .A1(spare_0_tie_hi),
    .A2(spare_0_tie_hi),
    .B1(spare_0_tie_hi),
    .B2(spare_0_tie_hi)
  );
  XOR2xp5_ASAP7_75t_L \g_spare[0].u_group.u_xor2  (
    .A(spare_0_tie_lo),
    .B(spare_0_tie_lo)
  );
  INVx2_ASAP7_75t_L \g_spare[0].u_group.u_inv_0  (
    .A(spare_0_tie_lo)
  );
  INVx2_ASAP7_75t_L \g_spare[0].u_group.u_inv_1  (
    .A(spare_0_tie_lo)
  );
  DFFHQNx1_ASAP7_75t_L \g_spare[0].u_group.u_flop_0  (
    .D(spare_0_tie_lo),
    .CLK(core_clk)
  );
  DFFHQNx1_ASAP7_75t_L \g_spare[0].u_group.u_flop_1  (
    .D(spare_0_tie_lo),
    .CLK(core_clk)
  );
  ICGx1_ASAP7_75t_L \g_spare[0].u_group.u_icg  (
    .ENA(spare_0_tie_lo),
    .SE(spare_0_tie_lo),
    .CLK(spare_0_tie_lo)
  );
  TIELOx1_ASAP7_75t_L \g_spare[1].u_group.u_tie_lo  (
    .L(spare_1_tie_lo)
  );
  TIEHIx1_ASAP7_75t_L \g_spare[1].u_group.u_tie_hi  (
    .H(spare_1_tie_hi)
  );
  NAND2xp5_ASAP7_75t_L \g_spare[1].u_group.u_nand2_0  (
    .A(spare_1_tie_hi),
    .B(spare_1_tie_hi)
  );
  NAND2xp5_ASAP7_75t_L \g_spare[1].u_group.u_nand2_1  (
    .A(spare_1_tie_hi),
    .B(spare_1_tie_hi)
  );
  NOR2xp33_ASAP7_75t_L \g_spare[1].u_group.u_nor2_0  (
    .A(spare_1_tie_lo),
    .B(spare_1_tie_lo)
  );
  NOR2xp33_ASAP7_75t_L \g_spare[1].u_group.u_nor2_1  (
    .A(spare_1_tie_lo),
    .B(spare_1_tie_lo)
  );
  AOI22xp5_ASAP7_75t_L \g_spare[1].u_group.u_aoi22  (
    .A1(spare_1_tie_lo),
    .A2(spare_1_tie_lo),
    .B1(spare_1_tie_lo),
    .B2(spare_1_tie_lo)
  );
  OAI22xp5_ASAP7_75t_L \g_spare[1].u_group.u_oai22  (
    .A1(spare_1_tie_hi),
    .A2(spare_1_tie_hi),
    .B1(spare_1_tie_hi),
    .B2(spare_1_tie_hi)
  );
  XOR2xp5_ASAP7_75t_L \g_spare[1].u_group.u_xor2  (
    .A(spare_1_tie_lo),
    .B(spare_1_tie_lo)
  );
  INVx2_ASAP7_75t_L \g_spare[1].u_group.u_inv_0  (
    .A(spare_1_tie_lo)
  );
  INVx2_ASAP7_75t_L \g_spare[1].u_group.u_inv_1  (
    .A(spare_1_tie_lo)
  );
  BUFx4_ASAP7_75t_L \g_spare[1].u_group.u_buf  (
    .A(spare_1_tie_lo)
  );
  DFFHQNx1_ASAP7_75t_L \g_spare[1].u_group.u_flop_0  (
    .D(spare_1_tie_lo),
    .CLK(core_clk)
  );
  DFFHQNx1_ASAP7_75t_L \g_spare[1].u_group.u_flop_1  (
    .D(spare_1_tie_lo),
    .CLK(core_clk)
  );
  ICGx1_ASAP7_75t_L \g_spare[1].u_group.u_icg  (
    .ENA(spare_1_tie_lo),
    .SE(spare_1_tie_lo),
    .CLK(spare_1_tie_lo)
  );
  TIEHIx1_ASAP7_75t_L \u_reg_if.u_rev_ties.u_bit0_hi  (
    .H(rev_bit_0)
  );
  TIELOx1_ASAP7_75t_L \u_reg_if.u_rev_ties.u_bit0_lo  (
    .L(rev_unused_0)
  );
  INVx1_ASAP7_75t_L rev_read_0 (
    .A(rev_bit_0),
    .Y(rev_read_0)
  );
  DFFHQNx1_ASAP7_75t_L \u_reg_if.rdata_q[0]$_SDFFE_PP0P_  (
    .D(rev_read_0),
    .CLK(core_clk)
  );
  TIELOx1_ASAP7_75t_L \u_reg_if.u_rev_ties.u_bit1_lo  (
    .L(rev_bit_1)
  );
  TIEHIx1_ASAP7_75t_L \u_reg_if.u_rev_ties.u_bit1_hi  (
    .H(rev_unused_1)
  );
  INVx1_ASAP7_75t_L rev_read_1 (
    .A(rev_bit_1),
    .Y(rev_read_1)
  );
  DFFHQNx1_ASAP7_75t_L \u_reg_if.rdata_q[1]$_SDFFE_PP0P_  (
    .D(rev_read_1),
    .CLK(core_clk)
  );
  TIELOx1_ASAP7_75t_L \u_reg_if.u_rev_ties.u_bit2_lo  (
    .L(rev_bit_2)
  );
  TIEHIx1_ASAP7_75t_L \u_reg_if.u_rev_ties.u_bit2_hi  (
    .H(rev_unused_2)
  );
  INVx1_ASAP7_75t_L rev_read_2 (
    .A(rev_bit_2),
    .Y(rev_read_2)
  );
  DFFHQNx1_ASAP7_75t_L \u_reg_if.rdata_q[2]$_SDFFE_PP0P_  (
    .D(rev_read_2),
    .CLK(core_clk)
  );
  TIELOx1_ASAP7_75t_L \u_reg_if.u_rev_ties.u_bit3_lo  (
    .L(rev_bit_3)
  );
  TIEHIx1_ASAP7_75t_L \u_reg_if.u_rev_ties.u_bit3_hi  (
    .H(rev_unused_3)
  );
  INVx1_ASAP7_75t_L rev_read_3 (
    .A(rev_bit_3),
    .Y(rev_read_3)
  );
  DFFHQNx1_ASAP7_75t_L \u_reg_if.rdata_q[3]$_SDFFE_PP0P_  (
    .D(rev_read_3),
    .CLK(core_clk)
  );
  TIELOx1_ASAP7_75t_L \u_reg_if.u_rev_ties.u_bit4_lo  (
    .L(rev_bit_4)
  );
  TIEHIx1_ASAP7_75t_L \u_reg_if.u_rev_ties.u_bit4_hi  (
    .H(rev_unused_4)
  );
  INVx1_ASAP7_75t_L rev_read_4 (
    .A(rev_bit_4),
    .Y(rev_read_4)
  );
  DFFHQNx1_ASAP7_75t_L \u_reg_if.rdata_q[4]$_SDFFE_PP0P_  (
    .D(rev_read_4),
    .CLK(core_clk)
  );
  TIELOx1_ASAP7_75t_L \u_reg_if.u_rev_ties.u_bit5_lo  (
    .L(rev_bit_5)
  );
  TIEHIx1_ASAP7_75t_L \u_reg_if.u_rev_ties.u_bit5_hi  (
    .H(rev_unused_5)
  );
  INVx1_ASAP7_75t_L rev_read_5 (
    .A(rev_bit_5),
    .Y(rev_read_5)
  );
  DFFHQNx1_ASAP7_75t_L \u_reg_if.rdata_q[5]$_SDFFE_PP0P_  (
    .D(rev_read_5),
    .CLK(core_clk)
  );
  TIELOx1_ASAP7_75t_L \u_reg_if.u_rev_ties.u_bit6_lo  (
    .L(rev_bit_6)
  );
  TIEHIx1_ASAP7_75t_L \u_reg_if.u_rev_ties.u_bit6_hi  (
    .H(rev_unused_6)
  );
  INVx1_ASAP7_75t_L rev_read_6 (
    .A(rev_bit_6),
    .Y(rev_read_6)
  );
  DFFHQNx1_ASAP7_75t_L \u_reg_if.rdata_q[6]$_SDFFE_PP0P_  (
    .D(rev_read_6),
    .CLK(core_clk)
  );
  TIELOx1_ASAP7_75t_L \u_reg_if.u_rev_ties.u_bit7_lo  (
    .L(rev_bit_7)
  );
  TIEHIx1_ASAP7_75t_L \u_reg_if.u_rev_ties.u_bit7_hi  (
    .H(rev_unused_7)
  );
  INVx1_ASAP7_75t_L rev_read_7 (
    .A(rev_bit_7),
    .Y(rev_read_7)
  );
  DFFHQNx1_ASAP7_75t_L \u_reg_if.rdata_q[7]$_SDFFE_PP0P_  (
    .D(rev_read_7),
    .CLK(core_clk)
  );
endmodule
