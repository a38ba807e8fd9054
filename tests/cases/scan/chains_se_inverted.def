VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wsq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 69 ;
    - u_clk_mux_core.u_mux AO22x2_ASAP7_75t_L + PLACED ( 1000 1000 ) N ;
    - u_clk_mux_fab.u_mux AO22x2_ASAP7_75t_L + PLACED ( 1000 1000 ) N ;
    - u_engine.u_gate.u_icg ICGx1_ASAP7_75t_L + PLACED ( 2000 1000 ) N ;
    - u_reg_if.u_sync_req.u_meta DFFHQNx1_ASAP7_75t_L + PLACED ( 3000 1000 ) N ;
    - u_unit0.data_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 5000 2000 ) N ;
    - u_unit0.data_q\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 6000 2000 ) N ;
    - scan_lockup_0_0 DLLx1_ASAP7_75t_L + PLACED ( 6000 2000 ) N ;
    - u_unit0.data_q\[2\] SDFHx1_ASAP7_75t_L + PLACED ( 7000 2000 ) N ;
    - output0 BUFx2_ASAP7_75t_L + PLACED ( 500 2000 ) N ;
    - u_unit1.data_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 5000 3000 ) N ;
    - u_unit1.data_q\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 6000 3000 ) N ;
    - u_unit1.data_q\[2\] SDFHx1_ASAP7_75t_L + PLACED ( 7000 3000 ) N ;
    - output1 BUFx2_ASAP7_75t_L + PLACED ( 500 3000 ) N ;
    - u_unit2.data_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 5000 4000 ) N ;
    - u_unit2.data_q\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 6000 4000 ) N ;
    - u_unit2.data_q\[2\] SDFHx1_ASAP7_75t_L + PLACED ( 7000 4000 ) N ;
    - output2 BUFx2_ASAP7_75t_L + PLACED ( 500 4000 ) N ;
    - u_unit3.data_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 5000 5000 ) N ;
    - u_unit3.data_q\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 6000 5000 ) N ;
    - u_unit3.data_q\[2\] SDFHx1_ASAP7_75t_L + PLACED ( 7000 5000 ) N ;
    - output3 BUFx2_ASAP7_75t_L + PLACED ( 500 5000 ) N ;
    - u_unit4.data_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 5000 6000 ) N ;
    - u_unit4.data_q\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 6000 6000 ) N ;
    - scan_lockup_4_0 DLLx1_ASAP7_75t_L + PLACED ( 6000 6000 ) N ;
    - u_unit4.data_q\[2\] SDFHx1_ASAP7_75t_L + PLACED ( 7000 6000 ) N ;
    - output4 BUFx2_ASAP7_75t_L + PLACED ( 500 6000 ) N ;
    - u_unit5.data_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 5000 7000 ) N ;
    - u_unit5.data_q\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 6000 7000 ) N ;
    - u_unit5.data_q\[2\] SDFHx1_ASAP7_75t_L + PLACED ( 7000 7000 ) N ;
    - output5 BUFx2_ASAP7_75t_L + PLACED ( 500 7000 ) N ;
    - u_unit6.data_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 5000 8000 ) N ;
    - u_unit6.data_q\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 6000 8000 ) N ;
    - u_unit6.data_q\[2\] SDFHx1_ASAP7_75t_L + PLACED ( 7000 8000 ) N ;
    - output6 BUFx2_ASAP7_75t_L + PLACED ( 500 8000 ) N ;
    - u_unit7.data_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 5000 9000 ) N ;
    - u_unit7.data_q\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 6000 9000 ) N ;
    - u_unit7.data_q\[2\] SDFHx1_ASAP7_75t_L + PLACED ( 7000 9000 ) N ;
    - output7 BUFx2_ASAP7_75t_L + PLACED ( 500 9000 ) N ;
    - u_unit8.data_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 5000 10000 ) N ;
    - u_unit8.data_q\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 6000 10000 ) N ;
    - u_unit8.data_q\[2\] SDFHx1_ASAP7_75t_L + PLACED ( 7000 10000 ) N ;
    - output8 BUFx2_ASAP7_75t_L + PLACED ( 500 10000 ) N ;
    - u_unit9.data_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 5000 11000 ) N ;
    - u_unit9.data_q\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 6000 11000 ) N ;
    - u_unit9.data_q\[2\] SDFHx1_ASAP7_75t_L + PLACED ( 7000 11000 ) N ;
    - output9 BUFx2_ASAP7_75t_L + PLACED ( 500 11000 ) N ;
    - u_unit10.data_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 5000 12000 ) N ;
    - u_unit10.data_q\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 6000 12000 ) N ;
    - u_unit10.data_q\[2\] SDFHx1_ASAP7_75t_L + PLACED ( 7000 12000 ) N ;
    - output10 BUFx2_ASAP7_75t_L + PLACED ( 500 12000 ) N ;
    - u_unit11.data_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 5000 13000 ) N ;
    - u_unit11.data_q\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 6000 13000 ) N ;
    - u_unit11.data_q\[2\] SDFHx1_ASAP7_75t_L + PLACED ( 7000 13000 ) N ;
    - output11 BUFx2_ASAP7_75t_L + PLACED ( 500 13000 ) N ;
    - u_scan_out_0 AND2x2_ASAP7_75t_L + PLACED ( 1500 2000 ) N ;
    - u_scan_out_1 AND2x2_ASAP7_75t_L + PLACED ( 1500 3000 ) N ;
    - u_scan_out_2 AND2x2_ASAP7_75t_L + PLACED ( 1500 4000 ) N ;
    - u_scan_out_3 AND2x2_ASAP7_75t_L + PLACED ( 1500 5000 ) N ;
    - u_scan_out_4 AND2x2_ASAP7_75t_L + PLACED ( 1500 6000 ) N ;
    - u_scan_out_5 AND2x2_ASAP7_75t_L + PLACED ( 1500 7000 ) N ;
    - u_scan_out_6 AND2x2_ASAP7_75t_L + PLACED ( 1500 8000 ) N ;
    - u_scan_out_7 AND2x2_ASAP7_75t_L + PLACED ( 1500 9000 ) N ;
    - u_scan_out_8 AND2x2_ASAP7_75t_L + PLACED ( 1500 10000 ) N ;
    - u_scan_out_9 AND2x2_ASAP7_75t_L + PLACED ( 1500 11000 ) N ;
    - u_scan_out_10 AND2x2_ASAP7_75t_L + PLACED ( 1500 12000 ) N ;
    - u_scan_out_11 AND2x2_ASAP7_75t_L + PLACED ( 1500 13000 ) N ;
    - scan_en_i_buffer BUFx2_ASAP7_75t_L + PLACED ( 2500 1000 ) N ;
    - scan_en_tree_a INVx2_ASAP7_75t_L + PLACED ( 3500 1000 ) N ;
    - scan_en_tree_b INVx2_ASAP7_75t_L + PLACED ( 4000 1000 ) N ;
END COMPONENTS
PINS 29 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL ;
    - fab_clk + NET fab_clk + DIRECTION INPUT + USE SIGNAL ;
    - scan_clk + NET scan_clk + DIRECTION INPUT + USE SIGNAL ;
    - scan_mode_i + NET scan_mode_i + DIRECTION INPUT + USE SIGNAL ;
    - scan_en_i + NET scan_en_i + DIRECTION INPUT + USE SIGNAL ;
    - scan_in_i[0] + NET scan_in_i[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out_o[0] + NET scan_out_o[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in_i[1] + NET scan_in_i[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out_o[1] + NET scan_out_o[1] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in_i[2] + NET scan_in_i[2] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out_o[2] + NET scan_out_o[2] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in_i[3] + NET scan_in_i[3] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out_o[3] + NET scan_out_o[3] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in_i[4] + NET scan_in_i[4] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out_o[4] + NET scan_out_o[4] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in_i[5] + NET scan_in_i[5] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out_o[5] + NET scan_out_o[5] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in_i[6] + NET scan_in_i[6] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out_o[6] + NET scan_out_o[6] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in_i[7] + NET scan_in_i[7] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out_o[7] + NET scan_out_o[7] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in_i[8] + NET scan_in_i[8] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out_o[8] + NET scan_out_o[8] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in_i[9] + NET scan_in_i[9] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out_o[9] + NET scan_out_o[9] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in_i[10] + NET scan_in_i[10] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out_o[10] + NET scan_out_o[10] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in_i[11] + NET scan_in_i[11] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out_o[11] + NET scan_out_o[11] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 86 ;
    - core_clk ( PIN core_clk ) ( u_clk_mux_core.u_mux A1 ) + USE SIGNAL ;
    - fab_clk ( PIN fab_clk ) ( u_clk_mux_fab.u_mux A1 ) + USE SIGNAL ;
    - scan_clk ( PIN scan_clk ) ( u_clk_mux_core.u_mux B1 ) ( u_clk_mux_fab.u_mux B1 ) + USE SIGNAL ;
    - scan_mode_i ( PIN scan_mode_i ) ( u_clk_mux_core.u_mux B2 ) ( u_clk_mux_fab.u_mux B2 ) ( u_scan_out_0 B ) ( u_scan_out_1 B ) ( u_scan_out_2 B ) ( u_scan_out_3 B ) ( u_scan_out_4 B ) ( u_scan_out_5 B ) ( u_scan_out_6 B ) ( u_scan_out_7 B ) ( u_scan_out_8 B ) ( u_scan_out_9 B ) ( u_scan_out_10 B ) ( u_scan_out_11 B ) + USE SIGNAL ;
    - scan_en_i ( PIN scan_en_i ) ( scan_en_i_buffer A ) + USE SIGNAL ;
    - scan_en_i_buffered ( scan_en_i_buffer Y ) ( scan_en_tree_a A ) ( u_unit0.data_q\[0\] SE ) ( u_unit0.data_q\[1\] SE ) ( u_unit0.data_q\[2\] SE ) ( u_unit1.data_q\[0\] SE ) ( u_unit1.data_q\[1\] SE ) ( u_unit1.data_q\[2\] SE ) ( u_unit2.data_q\[0\] SE ) ( u_unit2.data_q\[1\] SE ) ( u_unit2.data_q\[2\] SE ) ( u_unit3.data_q\[0\] SE ) ( u_unit3.data_q\[1\] SE ) ( u_unit3.data_q\[2\] SE ) ( u_unit4.data_q\[0\] SE ) ( u_unit4.data_q\[1\] SE ) ( u_unit4.data_q\[2\] SE ) ( u_unit5.data_q\[0\] SE ) ( u_unit5.data_q\[1\] SE ) ( u_unit5.data_q\[2\] SE ) + USE SIGNAL ;
    - scan_en_tree_a_out ( scan_en_tree_a Y ) ( scan_en_tree_b A ) ( u_unit9.data_q\[1\] SE ) + USE SIGNAL ;
    - scan_en_tree_b_out ( scan_en_tree_b Y ) ( u_unit6.data_q\[0\] SE ) ( u_unit6.data_q\[1\] SE ) ( u_unit6.data_q\[2\] SE ) ( u_unit7.data_q\[0\] SE ) ( u_unit7.data_q\[1\] SE ) ( u_unit7.data_q\[2\] SE ) ( u_unit8.data_q\[0\] SE ) ( u_unit8.data_q\[1\] SE ) ( u_unit8.data_q\[2\] SE ) ( u_unit9.data_q\[0\] SE ) ( u_unit9.data_q\[2\] SE ) ( u_unit10.data_q\[0\] SE ) ( u_unit10.data_q\[1\] SE ) ( u_unit10.data_q\[2\] SE ) ( u_unit11.data_q\[0\] SE ) ( u_unit11.data_q\[1\] SE ) ( u_unit11.data_q\[2\] SE ) + USE SIGNAL ;
    - core_root ( u_clk_mux_core.u_mux Y ) ( u_engine.u_gate.u_icg CLK ) ( u_reg_if.u_sync_req.u_meta CLK ) ( u_unit0.data_q\[1\] CLK ) ( u_unit1.data_q\[0\] CLK ) ( u_unit1.data_q\[1\] CLK ) ( u_unit2.data_q\[0\] CLK ) ( u_unit2.data_q\[1\] CLK ) ( u_unit3.data_q\[0\] CLK ) ( u_unit3.data_q\[1\] CLK ) ( u_unit4.data_q\[1\] CLK ) ( u_unit5.data_q\[0\] CLK ) ( u_unit5.data_q\[1\] CLK ) ( u_unit6.data_q\[0\] CLK ) ( u_unit6.data_q\[1\] CLK ) ( u_unit7.data_q\[0\] CLK ) ( u_unit7.data_q\[1\] CLK ) ( u_unit8.data_q\[0\] CLK ) ( u_unit8.data_q\[1\] CLK ) ( u_unit9.data_q\[0\] CLK ) ( u_unit9.data_q\[1\] CLK ) ( u_unit10.data_q\[0\] CLK ) ( u_unit10.data_q\[1\] CLK ) ( u_unit11.data_q\[0\] CLK ) ( u_unit11.data_q\[1\] CLK ) + USE SIGNAL ;
    - fab_root ( u_clk_mux_fab.u_mux Y ) ( u_unit0.data_q\[0\] CLK ) ( scan_lockup_0_0 CLK ) ( u_unit4.data_q\[0\] CLK ) ( scan_lockup_4_0 CLK ) + USE SIGNAL ;
    - core_gated ( u_engine.u_gate.u_icg GCLK ) ( u_unit0.data_q\[2\] CLK ) ( u_unit1.data_q\[2\] CLK ) ( u_unit2.data_q\[2\] CLK ) ( u_unit3.data_q\[2\] CLK ) ( u_unit4.data_q\[2\] CLK ) ( u_unit5.data_q\[2\] CLK ) ( u_unit6.data_q\[2\] CLK ) ( u_unit7.data_q\[2\] CLK ) ( u_unit8.data_q\[2\] CLK ) ( u_unit9.data_q\[2\] CLK ) ( u_unit10.data_q\[2\] CLK ) ( u_unit11.data_q\[2\] CLK ) + USE SIGNAL ;
    - sync_meta_qn ( u_reg_if.u_sync_req.u_meta QN ) + USE SIGNAL ;
    - scan_in_i[0] ( PIN scan_in_i[0] ) ( u_unit0.data_q\[0\] SI ) + USE SIGNAL ;
    - u_unit0.data_qn0 ( u_unit0.data_q\[0\] QN ) ( scan_lockup_0_0 D ) + USE SIGNAL ;
    - scan_lockup_0_0_q ( scan_lockup_0_0 Q ) ( u_unit0.data_q\[1\] SI ) + USE SIGNAL ;
    - u_unit0.data_qn1 ( u_unit0.data_q\[1\] QN ) ( u_unit0.data_q\[2\] SI ) + USE SIGNAL ;
    - u_unit0.data_qn2 ( u_unit0.data_q\[2\] QN ) ( u_scan_out_0 A ) + USE SIGNAL ;
    - scan_gate_0 ( u_scan_out_0 Y ) ( output0 A ) + USE SIGNAL ;
    - scan_out_o[0] ( output0 Y ) ( PIN scan_out_o[0] ) + USE SIGNAL ;
    - scan_in_i[1] ( PIN scan_in_i[1] ) ( u_unit1.data_q\[0\] SI ) + USE SIGNAL ;
    - u_unit1.data_qn0 ( u_unit1.data_q\[0\] QN ) ( u_unit1.data_q\[1\] SI ) + USE SIGNAL ;
    - u_unit1.data_qn1 ( u_unit1.data_q\[1\] QN ) ( u_unit1.data_q\[2\] SI ) + USE SIGNAL ;
    - u_unit1.data_qn2 ( u_unit1.data_q\[2\] QN ) ( u_scan_out_1 A ) + USE SIGNAL ;
    - scan_gate_1 ( u_scan_out_1 Y ) ( output1 A ) + USE SIGNAL ;
    - scan_out_o[1] ( output1 Y ) ( PIN scan_out_o[1] ) + USE SIGNAL ;
    - scan_in_i[2] ( PIN scan_in_i[2] ) ( u_unit2.data_q\[0\] SI ) + USE SIGNAL ;
    - u_unit2.data_qn0 ( u_unit2.data_q\[0\] QN ) ( u_unit2.data_q\[1\] SI ) + USE SIGNAL ;
    - u_unit2.data_qn1 ( u_unit2.data_q\[1\] QN ) ( u_unit2.data_q\[2\] SI ) + USE SIGNAL ;
    - u_unit2.data_qn2 ( u_unit2.data_q\[2\] QN ) ( u_scan_out_2 A ) + USE SIGNAL ;
    - scan_gate_2 ( u_scan_out_2 Y ) ( output2 A ) + USE SIGNAL ;
    - scan_out_o[2] ( output2 Y ) ( PIN scan_out_o[2] ) + USE SIGNAL ;
    - scan_in_i[3] ( PIN scan_in_i[3] ) ( u_unit3.data_q\[0\] SI ) + USE SIGNAL ;
    - u_unit3.data_qn0 ( u_unit3.data_q\[0\] QN ) ( u_unit3.data_q\[1\] SI ) + USE SIGNAL ;
    - u_unit3.data_qn1 ( u_unit3.data_q\[1\] QN ) ( u_unit3.data_q\[2\] SI ) + USE SIGNAL ;
    - u_unit3.data_qn2 ( u_unit3.data_q\[2\] QN ) ( u_scan_out_3 A ) + USE SIGNAL ;
    - scan_gate_3 ( u_scan_out_3 Y ) ( output3 A ) + USE SIGNAL ;
    - scan_out_o[3] ( output3 Y ) ( PIN scan_out_o[3] ) + USE SIGNAL ;
    - scan_in_i[4] ( PIN scan_in_i[4] ) ( u_unit4.data_q\[0\] SI ) + USE SIGNAL ;
    - u_unit4.data_qn0 ( u_unit4.data_q\[0\] QN ) ( scan_lockup_4_0 D ) + USE SIGNAL ;
    - scan_lockup_4_0_q ( scan_lockup_4_0 Q ) ( u_unit4.data_q\[1\] SI ) + USE SIGNAL ;
    - u_unit4.data_qn1 ( u_unit4.data_q\[1\] QN ) ( u_unit4.data_q\[2\] SI ) + USE SIGNAL ;
    - u_unit4.data_qn2 ( u_unit4.data_q\[2\] QN ) ( u_scan_out_4 A ) + USE SIGNAL ;
    - scan_gate_4 ( u_scan_out_4 Y ) ( output4 A ) + USE SIGNAL ;
    - scan_out_o[4] ( output4 Y ) ( PIN scan_out_o[4] ) + USE SIGNAL ;
    - scan_in_i[5] ( PIN scan_in_i[5] ) ( u_unit5.data_q\[0\] SI ) + USE SIGNAL ;
    - u_unit5.data_qn0 ( u_unit5.data_q\[0\] QN ) ( u_unit5.data_q\[1\] SI ) + USE SIGNAL ;
    - u_unit5.data_qn1 ( u_unit5.data_q\[1\] QN ) ( u_unit5.data_q\[2\] SI ) + USE SIGNAL ;
    - u_unit5.data_qn2 ( u_unit5.data_q\[2\] QN ) ( u_scan_out_5 A ) + USE SIGNAL ;
    - scan_gate_5 ( u_scan_out_5 Y ) ( output5 A ) + USE SIGNAL ;
    - scan_out_o[5] ( output5 Y ) ( PIN scan_out_o[5] ) + USE SIGNAL ;
    - scan_in_i[6] ( PIN scan_in_i[6] ) ( u_unit6.data_q\[0\] SI ) + USE SIGNAL ;
    - u_unit6.data_qn0 ( u_unit6.data_q\[0\] QN ) ( u_unit6.data_q\[1\] SI ) + USE SIGNAL ;
    - u_unit6.data_qn1 ( u_unit6.data_q\[1\] QN ) ( u_unit6.data_q\[2\] SI ) + USE SIGNAL ;
    - u_unit6.data_qn2 ( u_unit6.data_q\[2\] QN ) ( u_scan_out_6 A ) + USE SIGNAL ;
    - scan_gate_6 ( u_scan_out_6 Y ) ( output6 A ) + USE SIGNAL ;
    - scan_out_o[6] ( output6 Y ) ( PIN scan_out_o[6] ) + USE SIGNAL ;
    - scan_in_i[7] ( PIN scan_in_i[7] ) ( u_unit7.data_q\[0\] SI ) + USE SIGNAL ;
    - u_unit7.data_qn0 ( u_unit7.data_q\[0\] QN ) ( u_unit7.data_q\[1\] SI ) + USE SIGNAL ;
    - u_unit7.data_qn1 ( u_unit7.data_q\[1\] QN ) ( u_unit7.data_q\[2\] SI ) + USE SIGNAL ;
    - u_unit7.data_qn2 ( u_unit7.data_q\[2\] QN ) ( u_scan_out_7 A ) + USE SIGNAL ;
    - scan_gate_7 ( u_scan_out_7 Y ) ( output7 A ) + USE SIGNAL ;
    - scan_out_o[7] ( output7 Y ) ( PIN scan_out_o[7] ) + USE SIGNAL ;
    - scan_in_i[8] ( PIN scan_in_i[8] ) ( u_unit8.data_q\[0\] SI ) + USE SIGNAL ;
    - u_unit8.data_qn0 ( u_unit8.data_q\[0\] QN ) ( u_unit8.data_q\[1\] SI ) + USE SIGNAL ;
    - u_unit8.data_qn1 ( u_unit8.data_q\[1\] QN ) ( u_unit8.data_q\[2\] SI ) + USE SIGNAL ;
    - u_unit8.data_qn2 ( u_unit8.data_q\[2\] QN ) ( u_scan_out_8 A ) + USE SIGNAL ;
    - scan_gate_8 ( u_scan_out_8 Y ) ( output8 A ) + USE SIGNAL ;
    - scan_out_o[8] ( output8 Y ) ( PIN scan_out_o[8] ) + USE SIGNAL ;
    - scan_in_i[9] ( PIN scan_in_i[9] ) ( u_unit9.data_q\[0\] SI ) + USE SIGNAL ;
    - u_unit9.data_qn0 ( u_unit9.data_q\[0\] QN ) ( u_unit9.data_q\[1\] SI ) + USE SIGNAL ;
    - u_unit9.data_qn1 ( u_unit9.data_q\[1\] QN ) ( u_unit9.data_q\[2\] SI ) + USE SIGNAL ;
    - u_unit9.data_qn2 ( u_unit9.data_q\[2\] QN ) ( u_scan_out_9 A ) + USE SIGNAL ;
    - scan_gate_9 ( u_scan_out_9 Y ) ( output9 A ) + USE SIGNAL ;
    - scan_out_o[9] ( output9 Y ) ( PIN scan_out_o[9] ) + USE SIGNAL ;
    - scan_in_i[10] ( PIN scan_in_i[10] ) ( u_unit10.data_q\[0\] SI ) + USE SIGNAL ;
    - u_unit10.data_qn0 ( u_unit10.data_q\[0\] QN ) ( u_unit10.data_q\[1\] SI ) + USE SIGNAL ;
    - u_unit10.data_qn1 ( u_unit10.data_q\[1\] QN ) ( u_unit10.data_q\[2\] SI ) + USE SIGNAL ;
    - u_unit10.data_qn2 ( u_unit10.data_q\[2\] QN ) ( u_scan_out_10 A ) + USE SIGNAL ;
    - scan_gate_10 ( u_scan_out_10 Y ) ( output10 A ) + USE SIGNAL ;
    - scan_out_o[10] ( output10 Y ) ( PIN scan_out_o[10] ) + USE SIGNAL ;
    - scan_in_i[11] ( PIN scan_in_i[11] ) ( u_unit11.data_q\[0\] SI ) + USE SIGNAL ;
    - u_unit11.data_qn0 ( u_unit11.data_q\[0\] QN ) ( u_unit11.data_q\[1\] SI ) + USE SIGNAL ;
    - u_unit11.data_qn1 ( u_unit11.data_q\[1\] QN ) ( u_unit11.data_q\[2\] SI ) + USE SIGNAL ;
    - u_unit11.data_qn2 ( u_unit11.data_q\[2\] QN ) ( u_scan_out_11 A ) + USE SIGNAL ;
    - scan_gate_11 ( u_scan_out_11 Y ) ( output11 A ) + USE SIGNAL ;
    - scan_out_o[11] ( output11 Y ) ( PIN scan_out_o[11] ) + USE SIGNAL ;
END NETS
END DESIGN
