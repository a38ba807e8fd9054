# floorplan
# The outline was fixed at RTL freeze and no longer follows the netlist.
set ::core_width 570.942
set ::core_height 253.53
set ::core_margin 2.16
set ::row_height 0.27
set ::site_width 0.054

# bank macro row
set ::bank_master fakeram7_2048x39
set ::bank_channel 6.0
set ::bank_gap 1.0
set ::macro_halo 1.08
set ::min_row_width 14.0

# descriptor macros
set ::desc_master fakeram7_64x28
set ::desc_spacing 10.0

# taps
set ::tap_master TAPCELL_ASAP7_75t_L
set ::tap_distance 25

# pins
set ::pin_layer(south) M5
set ::pin_layer(west) M4

# routing
set ::signal_layers M2-M7
set ::clock_layers M4-M7

# power grid
set ::rail_width 0.018
set ::strap(M5) {width 0.12 pitch 10.8 offset 2.7}
set ::strap(M6) {width 0.288 pitch 10.8 offset 2.7}
set ::strap(M7) {width 0.544 pitch 21.6 offset 5.4}
# M8 straps of each net pass 1.35 um from every bump row, so that a bump's current reaches M8
# within 1.35 um instead of running up to 8 um along its M9 strap.
set ::strap(M8) {width 1.6 pitch 5.4 offset 4.05}
set ::strap(M9) {width 1.6 pitch 10.8 offset 2.7}
set ::macro_strap(M5) {width 0.12 pitch 2.7 offset 0.675}
set ::macro_strap(M6) {width 0.288 pitch 2.7 offset 0.675}
set ::macro_strap(M7) {width 0.544 pitch 2.7 offset 0.675}

# repair limits
set ::max_transition 270

# placement
set ::place_density 0.70
set ::bank_register_depth 20.0
set ::max_displacement 20
set ::max_wire_length 150

# named paths in the placement report: name, start and end patterns
set ::path_checks {
  pass_select_loop {u_pass_select.* u_slot_alloc.*} {u_pass_select.*}
  pass_select_grant {u_pass_select.* u_slot_alloc.*} {u_pass_select.grant_q*}
  reload_1_bank_address {u_pass_select.grant_*} {g_bank*.u_bank.addr_q* g_bank*.u_bank.enable_q* g_bank*.u_bank.write_q*}
  reload_2_sram_address {g_bank*.u_bank.*} {g_bank*.u_bank.g_lane*.u_sram.u_macro}
  reload_3_sram_read {g_bank*.u_bank.g_lane*.u_sram.u_macro} {u_reload.read_q*}
  reload_4_correction {u_reload.read_q* u_reload.*_q*} {u_reload.data_q* u_reload.uncorrectable_q*}
  reload_5_channel_fifo {u_reload.*} {g_chan*.u_chan_fifo.*}
}

# clock tree
set ::cts_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set ::cts_max_skew 25
set ::cts_max_slew 45
set ::trunk_taps 8
set ::trunk_buffer BUFx24_ASAP7_75t_L
set ::trunk_tap_buffer BUFx24_ASAP7_75t_L
set ::east_branch_stages 1
set ::scan_root_buffer BUFx6f_ASAP7_75t_L
set ::fab_delay_buffer BUFx6f_ASAP7_75t_L
set ::fab_delay_limit 12
set ::fab_match 20
set ::sram_tap_sizes {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set ::sram_tap_reach 40
set ::sram_tap_tries 8
set ::sram_pin_reach 5
set ::sram_lead 30
set ::sram_skew_budget 45
set ::sram_tap_slew 55
set ::sram_feed_delay 20
set ::sram_feed_delay_per_um 0.25
set ::sram_feed_layers M6-M7
set ::setup_margin 10

# hold
set ::hold_margin 2
set ::hold_buffer_percent 10
set ::hold_cells {HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set ::routed_hold_margin 8

# routing
set ::layer_adjustments {}
set ::slew_margin 10
set ::cap_margin 10
set ::route_time_limit 3600
set ::filler_cells [concat [lmap size {10 6 4 2 1} {format DECAPx%s_ASAP7_75t_L $size}] \
  [lmap size {10 6 4 2 1} {format DECAPx%s_ASAP7_75t_SL $size}] \
  {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}]
