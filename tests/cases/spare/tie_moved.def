# group 1's u_nand2_0 B is moved to the tie_hi net of group 0, otherwise as groups.def
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wsq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 200000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1030 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 1030 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 1030 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 FS DO 1030 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2160 3240 N DO 1030 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 2160 3510 FS DO 1030 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 2160 3780 N DO 1030 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 2160 4050 FS DO 1030 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 2160 4320 N DO 1030 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 2160 4590 FS DO 1030 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 2160 4860 N DO 1030 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 2160 5130 FS DO 1030 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 2160 5400 N DO 1030 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 2160 5670 FS DO 1030 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 2160 5940 N DO 1030 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 2160 6210 FS DO 1030 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 2160 6480 N DO 1030 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 2160 6750 FS DO 1030 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 2160 7020 N DO 1030 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 2160 7290 FS DO 1030 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 2160 7560 N DO 1030 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 2160 7830 FS DO 1030 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 2160 8100 N DO 1030 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 2160 8370 FS DO 1030 BY 1 STEP 54 0 ;
COMPONENTS 63 ;
    - g_spare\[0\].u_group.u_tie_lo TIELOx1_ASAP7_75t_L + FIXED ( 5000 2160 ) N ;
    - g_spare\[0\].u_group.u_tie_hi TIEHIx1_ASAP7_75t_L + FIXED ( 6620 2160 ) N ;
    - g_spare\[0\].u_group.u_nand2_0 NAND2xp5_ASAP7_75t_L + FIXED ( 8240 2160 ) N ;
    - g_spare\[0\].u_group.u_nand2_1 NAND2xp5_ASAP7_75t_L + FIXED ( 9860 2160 ) N ;
    - g_spare\[0\].u_group.u_nor2_0 NOR2xp33_ASAP7_75t_L + FIXED ( 11480 2160 ) N ;
    - g_spare\[0\].u_group.u_nor2_1 NOR2xp33_ASAP7_75t_L + FIXED ( 13100 2160 ) N ;
    - g_spare\[0\].u_group.u_aoi22 AOI22xp5_ASAP7_75t_L + FIXED ( 14720 2160 ) N ;
    - g_spare\[0\].u_group.u_oai22 OAI22xp5_ASAP7_75t_L + FIXED ( 16340 2160 ) N ;
    - g_spare\[0\].u_group.u_xor2 XOR2xp5_ASAP7_75t_L + FIXED ( 17960 2160 ) N ;
    - g_spare\[0\].u_group.u_inv_0 INVx2_ASAP7_75t_L + FIXED ( 19580 2160 ) N ;
    - g_spare\[0\].u_group.u_inv_1 INVx2_ASAP7_75t_L + FIXED ( 21200 2160 ) N ;
    - g_spare\[0\].u_group.u_buf BUFx4_ASAP7_75t_L + FIXED ( 22820 2160 ) N ;
    - g_spare\[0\].u_group.u_flop_0 SDFHx1_ASAP7_75t_L + FIXED ( 24440 2160 ) N ;
    - g_spare\[0\].u_group.u_flop_1 SDFHx1_ASAP7_75t_L + FIXED ( 26060 2160 ) N ;
    - g_spare\[0\].u_group.u_icg ICGx1_ASAP7_75t_L + FIXED ( 27680 2160 ) N ;
    - g_spare\[1\].u_group.u_tie_lo TIELOx1_ASAP7_75t_L + FIXED ( 30000 4860 ) N ;
    - g_spare\[1\].u_group.u_tie_hi TIEHIx1_ASAP7_75t_L + FIXED ( 31620 4860 ) N ;
    - g_spare\[1\].u_group.u_nand2_0 NAND2xp5_ASAP7_75t_L + FIXED ( 33240 4860 ) N ;
    - g_spare\[1\].u_group.u_nand2_1 NAND2xp5_ASAP7_75t_L + FIXED ( 34860 4860 ) N ;
    - g_spare\[1\].u_group.u_nor2_0 NOR2xp33_ASAP7_75t_L + FIXED ( 36480 4860 ) N ;
    - g_spare\[1\].u_group.u_nor2_1 NOR2xp33_ASAP7_75t_L + FIXED ( 38100 4860 ) N ;
    - g_spare\[1\].u_group.u_aoi22 AOI22xp5_ASAP7_75t_L + FIXED ( 39720 4860 ) N ;
    - g_spare\[1\].u_group.u_oai22 OAI22xp5_ASAP7_75t_L + FIXED ( 41340 4860 ) N ;
    - g_spare\[1\].u_group.u_xor2 XOR2xp5_ASAP7_75t_L + FIXED ( 42960 4860 ) N ;
    - g_spare\[1\].u_group.u_inv_0 INVx2_ASAP7_75t_L + FIXED ( 44580 4860 ) N ;
    - g_spare\[1\].u_group.u_inv_1 INVx2_ASAP7_75t_L + FIXED ( 46200 4860 ) N ;
    - g_spare\[1\].u_group.u_buf BUFx4_ASAP7_75t_L + FIXED ( 47820 4860 ) N ;
    - g_spare\[1\].u_group.u_flop_0 SDFHx1_ASAP7_75t_L + FIXED ( 49440 4860 ) N ;
    - g_spare\[1\].u_group.u_flop_1 SDFHx1_ASAP7_75t_L + FIXED ( 51060 4860 ) N ;
    - g_spare\[1\].u_group.u_icg ICGx1_ASAP7_75t_L + FIXED ( 52680 4860 ) N ;
    - u_reg_if.u_rev_ties.u_bit0_hi TIEHIx1_ASAP7_75t_L + PLACED ( 10000 7020 ) N ;
    - u_reg_if.u_rev_ties.u_bit0_lo TIELOx1_ASAP7_75t_L + PLACED ( 10000 7290 ) N ;
    - rev_read_0 INVx1_ASAP7_75t_L + PLACED ( 10000 7560 ) N ;
    - u_reg_if.rdata_q\[0\]$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_L + PLACED ( 10000 7830 ) N ;
    - u_reg_if.u_rev_ties.u_bit1_lo TIELOx1_ASAP7_75t_L + PLACED ( 11080 7020 ) N ;
    - u_reg_if.u_rev_ties.u_bit1_hi TIEHIx1_ASAP7_75t_L + PLACED ( 11080 7290 ) N ;
    - rev_read_1 INVx1_ASAP7_75t_L + PLACED ( 11080 7560 ) N ;
    - u_reg_if.rdata_q\[1\]$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_L + PLACED ( 11620 7830 ) N ;
    - u_reg_if.u_rev_ties.u_bit2_lo TIELOx1_ASAP7_75t_L + PLACED ( 12160 7020 ) N ;
    - u_reg_if.u_rev_ties.u_bit2_hi TIEHIx1_ASAP7_75t_L + PLACED ( 12160 7290 ) N ;
    - rev_read_2 INVx1_ASAP7_75t_L + PLACED ( 12160 7560 ) N ;
    - u_reg_if.rdata_q\[2\]$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_L + PLACED ( 13240 7830 ) N ;
    - u_reg_if.u_rev_ties.u_bit3_lo TIELOx1_ASAP7_75t_L + PLACED ( 13240 7020 ) N ;
    - u_reg_if.u_rev_ties.u_bit3_hi TIEHIx1_ASAP7_75t_L + PLACED ( 13240 7290 ) N ;
    - rev_read_3 INVx1_ASAP7_75t_L + PLACED ( 13240 7560 ) N ;
    - u_reg_if.rdata_q\[3\]$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_L + PLACED ( 14860 7830 ) N ;
    - u_reg_if.u_rev_ties.u_bit4_lo TIELOx1_ASAP7_75t_L + PLACED ( 14320 7020 ) N ;
    - u_reg_if.u_rev_ties.u_bit4_hi TIEHIx1_ASAP7_75t_L + PLACED ( 14320 7290 ) N ;
    - rev_read_4 INVx1_ASAP7_75t_L + PLACED ( 14320 7560 ) N ;
    - u_reg_if.rdata_q\[4\]$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_L + PLACED ( 16480 7830 ) N ;
    - u_reg_if.u_rev_ties.u_bit5_lo TIELOx1_ASAP7_75t_L + PLACED ( 15400 7020 ) N ;
    - u_reg_if.u_rev_ties.u_bit5_hi TIEHIx1_ASAP7_75t_L + PLACED ( 15400 7290 ) N ;
    - rev_read_5 INVx1_ASAP7_75t_L + PLACED ( 15400 7560 ) N ;
    - u_reg_if.rdata_q\[5\]$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_L + PLACED ( 18100 7830 ) N ;
    - u_reg_if.u_rev_ties.u_bit6_lo TIELOx1_ASAP7_75t_L + PLACED ( 16480 7020 ) N ;
    - u_reg_if.u_rev_ties.u_bit6_hi TIEHIx1_ASAP7_75t_L + PLACED ( 16480 7290 ) N ;
    - rev_read_6 INVx1_ASAP7_75t_L + PLACED ( 16480 7560 ) N ;
    - u_reg_if.rdata_q\[6\]$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_L + PLACED ( 19720 7830 ) N ;
    - u_reg_if.u_rev_ties.u_bit7_lo TIELOx1_ASAP7_75t_L + PLACED ( 17560 7020 ) N ;
    - u_reg_if.u_rev_ties.u_bit7_hi TIEHIx1_ASAP7_75t_L + PLACED ( 17560 7290 ) N ;
    - rev_read_7 INVx1_ASAP7_75t_L + PLACED ( 17560 7560 ) N ;
    - u_reg_if.rdata_q\[7\]$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_L + PLACED ( 21340 7830 ) N ;
    - u_bank fakeram7_2048x39 + FIXED ( 20000 20000 ) N ;
END COMPONENTS
NETS 31 ;
    - spare_0_tie_lo ( g_spare\[0\].u_group.u_tie_lo L ) ( g_spare\[0\].u_group.u_nor2_0 A ) ( g_spare\[0\].u_group.u_nor2_0 B ) ( g_spare\[0\].u_group.u_nor2_1 A ) ( g_spare\[0\].u_group.u_nor2_1 B ) ( g_spare\[0\].u_group.u_aoi22 A1 ) ( g_spare\[0\].u_group.u_aoi22 A2 ) ( g_spare\[0\].u_group.u_aoi22 B1 ) ( g_spare\[0\].u_group.u_aoi22 B2 ) ( g_spare\[0\].u_group.u_xor2 A ) ( g_spare\[0\].u_group.u_xor2 B ) ( g_spare\[0\].u_group.u_inv_0 A ) ( g_spare\[0\].u_group.u_inv_1 A ) ( g_spare\[0\].u_group.u_buf A ) ( g_spare\[0\].u_group.u_flop_0 D ) ( g_spare\[0\].u_group.u_flop_1 D ) ( g_spare\[0\].u_group.u_icg ENA ) ( g_spare\[0\].u_group.u_icg SE ) ( g_spare\[0\].u_group.u_icg CLK ) + USE SIGNAL ;
    - spare_0_tie_hi ( g_spare\[0\].u_group.u_tie_hi H ) ( g_spare\[0\].u_group.u_nand2_0 A ) ( g_spare\[0\].u_group.u_nand2_0 B ) ( g_spare\[0\].u_group.u_nand2_1 A ) ( g_spare\[0\].u_group.u_nand2_1 B ) ( g_spare\[0\].u_group.u_oai22 A1 ) ( g_spare\[0\].u_group.u_oai22 A2 ) ( g_spare\[0\].u_group.u_oai22 B1 ) ( g_spare\[0\].u_group.u_oai22 B2 ) ( g_spare\[1\].u_group.u_nand2_0 B ) + USE SIGNAL ;
    - spare_1_tie_lo ( g_spare\[1\].u_group.u_tie_lo L ) ( g_spare\[1\].u_group.u_nor2_0 A ) ( g_spare\[1\].u_group.u_nor2_0 B ) ( g_spare\[1\].u_group.u_nor2_1 A ) ( g_spare\[1\].u_group.u_nor2_1 B ) ( g_spare\[1\].u_group.u_aoi22 A1 ) ( g_spare\[1\].u_group.u_aoi22 A2 ) ( g_spare\[1\].u_group.u_aoi22 B1 ) ( g_spare\[1\].u_group.u_aoi22 B2 ) ( g_spare\[1\].u_group.u_xor2 A ) ( g_spare\[1\].u_group.u_xor2 B ) ( g_spare\[1\].u_group.u_inv_0 A ) ( g_spare\[1\].u_group.u_inv_1 A ) ( g_spare\[1\].u_group.u_buf A ) ( g_spare\[1\].u_group.u_flop_0 D ) ( g_spare\[1\].u_group.u_flop_1 D ) ( g_spare\[1\].u_group.u_icg ENA ) ( g_spare\[1\].u_group.u_icg SE ) ( g_spare\[1\].u_group.u_icg CLK ) + USE SIGNAL ;
    - spare_1_tie_hi ( g_spare\[1\].u_group.u_tie_hi H ) ( g_spare\[1\].u_group.u_nand2_0 A ) ( g_spare\[1\].u_group.u_nand2_1 A ) ( g_spare\[1\].u_group.u_nand2_1 B ) ( g_spare\[1\].u_group.u_oai22 A1 ) ( g_spare\[1\].u_group.u_oai22 A2 ) ( g_spare\[1\].u_group.u_oai22 B1 ) ( g_spare\[1\].u_group.u_oai22 B2 ) + USE SIGNAL ;
    - rev_bit_0 ( u_reg_if.u_rev_ties.u_bit0_hi H ) ( rev_read_0 A ) + USE SIGNAL ;
    - rev_unused_0 ( u_reg_if.u_rev_ties.u_bit0_lo L ) + USE SIGNAL ;
    - rev_read_0 ( rev_read_0 Y ) ( u_reg_if.rdata_q\[0\]$_SDFFE_PP0P_ D ) + USE SIGNAL ;
    - rev_bit_1 ( u_reg_if.u_rev_ties.u_bit1_lo L ) ( rev_read_1 A ) + USE SIGNAL ;
    - rev_unused_1 ( u_reg_if.u_rev_ties.u_bit1_hi H ) + USE SIGNAL ;
    - rev_read_1 ( rev_read_1 Y ) ( u_reg_if.rdata_q\[1\]$_SDFFE_PP0P_ D ) + USE SIGNAL ;
    - rev_bit_2 ( u_reg_if.u_rev_ties.u_bit2_lo L ) ( rev_read_2 A ) + USE SIGNAL ;
    - rev_unused_2 ( u_reg_if.u_rev_ties.u_bit2_hi H ) + USE SIGNAL ;
    - rev_read_2 ( rev_read_2 Y ) ( u_reg_if.rdata_q\[2\]$_SDFFE_PP0P_ D ) + USE SIGNAL ;
    - rev_bit_3 ( u_reg_if.u_rev_ties.u_bit3_lo L ) ( rev_read_3 A ) + USE SIGNAL ;
    - rev_unused_3 ( u_reg_if.u_rev_ties.u_bit3_hi H ) + USE SIGNAL ;
    - rev_read_3 ( rev_read_3 Y ) ( u_reg_if.rdata_q\[3\]$_SDFFE_PP0P_ D ) + USE SIGNAL ;
    - rev_bit_4 ( u_reg_if.u_rev_ties.u_bit4_lo L ) ( rev_read_4 A ) + USE SIGNAL ;
    - rev_unused_4 ( u_reg_if.u_rev_ties.u_bit4_hi H ) + USE SIGNAL ;
    - rev_read_4 ( rev_read_4 Y ) ( u_reg_if.rdata_q\[4\]$_SDFFE_PP0P_ D ) + USE SIGNAL ;
    - rev_bit_5 ( u_reg_if.u_rev_ties.u_bit5_lo L ) ( rev_read_5 A ) + USE SIGNAL ;
    - rev_unused_5 ( u_reg_if.u_rev_ties.u_bit5_hi H ) + USE SIGNAL ;
    - rev_read_5 ( rev_read_5 Y ) ( u_reg_if.rdata_q\[5\]$_SDFFE_PP0P_ D ) + USE SIGNAL ;
    - rev_bit_6 ( u_reg_if.u_rev_ties.u_bit6_lo L ) ( rev_read_6 A ) + USE SIGNAL ;
    - rev_unused_6 ( u_reg_if.u_rev_ties.u_bit6_hi H ) + USE SIGNAL ;
    - rev_read_6 ( rev_read_6 Y ) ( u_reg_if.rdata_q\[6\]$_SDFFE_PP0P_ D ) + USE SIGNAL ;
    - rev_bit_7 ( u_reg_if.u_rev_ties.u_bit7_lo L ) ( rev_read_7 A ) + USE SIGNAL ;
    - rev_unused_7 ( u_reg_if.u_rev_ties.u_bit7_hi H ) + USE SIGNAL ;
    - rev_read_7 ( rev_read_7 Y ) ( u_reg_if.rdata_q\[7\]$_SDFFE_PP0P_ D ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) ( g_spare\[0\].u_group.u_flop_0 CLK ) ( g_spare\[0\].u_group.u_flop_1 CLK ) ( g_spare\[1\].u_group.u_flop_0 CLK ) ( g_spare\[1\].u_group.u_flop_1 CLK ) ( u_reg_if.rdata_q\[0\]$_SDFFE_PP0P_ CLK ) ( u_reg_if.rdata_q\[1\]$_SDFFE_PP0P_ CLK ) ( u_reg_if.rdata_q\[2\]$_SDFFE_PP0P_ CLK ) ( u_reg_if.rdata_q\[3\]$_SDFFE_PP0P_ CLK ) ( u_reg_if.rdata_q\[4\]$_SDFFE_PP0P_ CLK ) ( u_reg_if.rdata_q\[5\]$_SDFFE_PP0P_ CLK ) ( u_reg_if.rdata_q\[6\]$_SDFFE_PP0P_ CLK ) ( u_reg_if.rdata_q\[7\]$_SDFFE_PP0P_ CLK ) + USE SIGNAL ;
    - scan_en_i ( PIN scan_en_i ) ( g_spare\[0\].u_group.u_flop_0 SE ) ( g_spare\[0\].u_group.u_flop_1 SE ) ( g_spare\[1\].u_group.u_flop_0 SE ) ( g_spare\[1\].u_group.u_flop_1 SE ) ( u_reg_if.rdata_q\[0\]$_SDFFE_PP0P_ SE ) ( u_reg_if.rdata_q\[1\]$_SDFFE_PP0P_ SE ) ( u_reg_if.rdata_q\[2\]$_SDFFE_PP0P_ SE ) ( u_reg_if.rdata_q\[3\]$_SDFFE_PP0P_ SE ) ( u_reg_if.rdata_q\[4\]$_SDFFE_PP0P_ SE ) ( u_reg_if.rdata_q\[5\]$_SDFFE_PP0P_ SE ) ( u_reg_if.rdata_q\[6\]$_SDFFE_PP0P_ SE ) ( u_reg_if.rdata_q\[7\]$_SDFFE_PP0P_ SE ) + USE SIGNAL ;
    - scan_in_i[0] ( PIN scan_in_i[0] ) ( g_spare\[0\].u_group.u_flop_0 SI ) ( g_spare\[0\].u_group.u_flop_1 SI ) ( g_spare\[1\].u_group.u_flop_0 SI ) ( g_spare\[1\].u_group.u_flop_1 SI ) ( u_reg_if.rdata_q\[0\]$_SDFFE_PP0P_ SI ) ( u_reg_if.rdata_q\[1\]$_SDFFE_PP0P_ SI ) ( u_reg_if.rdata_q\[2\]$_SDFFE_PP0P_ SI ) ( u_reg_if.rdata_q\[3\]$_SDFFE_PP0P_ SI ) ( u_reg_if.rdata_q\[4\]$_SDFFE_PP0P_ SI ) ( u_reg_if.rdata_q\[5\]$_SDFFE_PP0P_ SI ) ( u_reg_if.rdata_q\[6\]$_SDFFE_PP0P_ SI ) ( u_reg_if.rdata_q\[7\]$_SDFFE_PP0P_ SI ) + USE SIGNAL ;
END NETS
END DESIGN
