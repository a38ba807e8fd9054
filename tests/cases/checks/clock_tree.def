VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wsq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 120000 ) ;
COMPONENTS 30 ;
    - u_clk_mux_core.u_mux AO22x2_ASAP7_75t_L + PLACED ( 5000 5000 ) N ;
    - u_clk_mux_core.u_select_inv INVx1_ASAP7_75t_L + PLACED ( 6000 5000 ) N ;
    - u_clk_mux_fab.u_mux AO22x2_ASAP7_75t_L + PLACED ( 25000 5000 ) N ;
    - u_clk_mux_fab.u_select_inv INVx1_ASAP7_75t_L + PLACED ( 26000 5000 ) N ;
    - u_clk_mux_chan.u_mux AO22x2_ASAP7_75t_L + PLACED ( 45000 5000 ) N ;
    - u_clk_mux_chan.u_select_inv INVx1_ASAP7_75t_L + PLACED ( 46000 5000 ) N ;
    - u_clk_mux_reg.u_mux AO22x2_ASAP7_75t_L + PLACED ( 65000 5000 ) N ;
    - u_clk_mux_reg.u_select_inv INVx1_ASAP7_75t_L + PLACED ( 66000 5000 ) N ;
    - core_buffer BUFx4_ASAP7_75t_L + PLACED ( 10000 15000 ) N ;
    - u_fill_xfer.core_q DFFHQNx1_ASAP7_75t_L + PLACED ( 12000 20000 ) N ;
    - u_desc.addr_q DFFHQNx1_ASAP7_75t_L + PLACED ( 14000 20000 ) N ;
    - core_q DFFHQNx1_ASAP7_75t_L + PLACED ( 16000 20000 ) N ;
    - u_desc.u_macro fakeram7_64x28 + PLACED ( 40000 40000 ) N ;
    - core_delay_0 BUFx2_ASAP7_75t_L + PLACED ( 30000 60000 ) N ;
    - core_delay_1 BUFx2_ASAP7_75t_L + PLACED ( 36000 60000 ) N ;
    - core_delay_2 BUFx2_ASAP7_75t_L + PLACED ( 42000 60000 ) N ;
    - core_delay_3 BUFx2_ASAP7_75t_L + PLACED ( 48000 60000 ) N ;
    - core_delay_4 BUFx2_ASAP7_75t_L + PLACED ( 54000 60000 ) N ;
    - core_delay_5 BUFx2_ASAP7_75t_L + PLACED ( 60000 60000 ) N ;
    - core_delay_6 BUFx2_ASAP7_75t_L + PLACED ( 66000 60000 ) N ;
    - core_delay_7 BUFx2_ASAP7_75t_L + PLACED ( 72000 60000 ) N ;
    - core_delay_8 BUFx2_ASAP7_75t_L + PLACED ( 78000 60000 ) N ;
    - core_delay_9 BUFx2_ASAP7_75t_L + PLACED ( 84000 60000 ) N ;
    - core_delay_10 BUFx2_ASAP7_75t_L + PLACED ( 90000 60000 ) N ;
    - core_delay_11 BUFx2_ASAP7_75t_L + PLACED ( 96000 60000 ) N ;
    - core_late_q DFFHQNx1_ASAP7_75t_L + PLACED ( 110000 60000 ) N ;
    - fab_buffer BUFx4_ASAP7_75t_L + PLACED ( 30000 15000 ) N ;
    - u_fill_xfer.fab_q DFFHQNx1_ASAP7_75t_L + PLACED ( 14000 22000 ) N ;
    - chan_q DFFHQNx1_ASAP7_75t_L + PLACED ( 50000 10000 ) N ;
    - reg_q DFFHQNx1_ASAP7_75t_L + PLACED ( 70000 10000 ) N ;
END COMPONENTS
PINS 7 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 2000 0 ) N ;
    - fab_clk + NET fab_clk + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12000 0 ) N ;
    - chan_clk + NET chan_clk + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 22000 0 ) N ;
    - reg_clk + NET reg_clk + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 32000 0 ) N ;
    - scan_clk + NET scan_clk + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 42000 0 ) N ;
    - scan_mode_i + NET scan_mode_i + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 52000 0 ) N ;
    - scan_en_i + NET scan_en_i + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 62000 0 ) N ;
END PINS
NETS 30 ;
    - core_clk ( PIN core_clk ) ( u_clk_mux_core.u_mux A1 ) + USE SIGNAL ;
    - fab_clk ( PIN fab_clk ) ( u_clk_mux_fab.u_mux A1 ) + USE SIGNAL ;
    - chan_clk ( PIN chan_clk ) ( u_clk_mux_chan.u_mux A1 ) + USE SIGNAL ;
    - reg_clk ( PIN reg_clk ) ( u_clk_mux_reg.u_mux A1 ) + USE SIGNAL ;
    - scan_clk ( PIN scan_clk ) ( u_clk_mux_core.u_mux B1 ) ( u_clk_mux_fab.u_mux B1 ) ( u_clk_mux_chan.u_mux B1 ) ( u_clk_mux_reg.u_mux B1 ) + USE SIGNAL ;
    - scan_mode_i ( PIN scan_mode_i ) ( u_clk_mux_core.u_mux B2 ) ( u_clk_mux_core.u_select_inv A ) ( u_clk_mux_fab.u_mux B2 ) ( u_clk_mux_fab.u_select_inv A ) ( u_clk_mux_chan.u_mux B2 ) ( u_clk_mux_chan.u_select_inv A ) ( u_clk_mux_reg.u_mux B2 ) ( u_clk_mux_reg.u_select_inv A ) + USE SIGNAL ;
    - scan_en_i ( PIN scan_en_i ) + USE SIGNAL ;
    - core_select ( u_clk_mux_core.u_select_inv Y ) ( u_clk_mux_core.u_mux A2 ) + USE SIGNAL ;
    - core_root ( u_clk_mux_core.u_mux Y ) ( core_buffer A ) ( core_delay_0 A ) + USE SIGNAL ;
    - fab_select ( u_clk_mux_fab.u_select_inv Y ) ( u_clk_mux_fab.u_mux A2 ) + USE SIGNAL ;
    - fab_root ( u_clk_mux_fab.u_mux Y ) ( fab_buffer A ) + USE SIGNAL ;
    - chan_select ( u_clk_mux_chan.u_select_inv Y ) ( u_clk_mux_chan.u_mux A2 ) + USE SIGNAL ;
    - chan_root ( u_clk_mux_chan.u_mux Y ) ( chan_q CLK ) + USE SIGNAL ;
    - reg_select ( u_clk_mux_reg.u_select_inv Y ) ( u_clk_mux_reg.u_mux A2 ) + USE SIGNAL ;
    - reg_root ( u_clk_mux_reg.u_mux Y ) ( reg_q CLK ) + USE SIGNAL ;
    - core_leaf ( core_buffer Y ) ( u_fill_xfer.core_q CLK ) ( u_desc.addr_q CLK ) ( core_q CLK ) ( u_desc.u_macro clk ) + USE SIGNAL ;
    - desc_addr ( u_desc.addr_q QN ) ( u_desc.u_macro addr_in[0] ) + USE SIGNAL ;
    - core_delay_net_0 ( core_delay_0 Y ) ( core_delay_1 A ) + USE SIGNAL ;
    - core_delay_net_1 ( core_delay_1 Y ) ( core_delay_2 A ) + USE SIGNAL ;
    - core_delay_net_2 ( core_delay_2 Y ) ( core_delay_3 A ) + USE SIGNAL ;
    - core_delay_net_3 ( core_delay_3 Y ) ( core_delay_4 A ) + USE SIGNAL ;
    - core_delay_net_4 ( core_delay_4 Y ) ( core_delay_5 A ) + USE SIGNAL ;
    - core_delay_net_5 ( core_delay_5 Y ) ( core_delay_6 A ) + USE SIGNAL ;
    - core_delay_net_6 ( core_delay_6 Y ) ( core_delay_7 A ) + USE SIGNAL ;
    - core_delay_net_7 ( core_delay_7 Y ) ( core_delay_8 A ) + USE SIGNAL ;
    - core_delay_net_8 ( core_delay_8 Y ) ( core_delay_9 A ) + USE SIGNAL ;
    - core_delay_net_9 ( core_delay_9 Y ) ( core_delay_10 A ) + USE SIGNAL ;
    - core_delay_net_10 ( core_delay_10 Y ) ( core_delay_11 A ) + USE SIGNAL ;
    - core_delay_net_11 ( core_delay_11 Y ) ( core_late_q CLK ) + USE SIGNAL ;
    - fab_leaf ( fab_buffer Y ) ( u_fill_xfer.fab_q CLK ) + USE SIGNAL ;
END NETS
END DESIGN
