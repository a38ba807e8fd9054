create_clock -name core_clk -period 900.9 [get_ports core_clk]
create_clock -name fab_clk -period 1801.8 [get_ports fab_clk]
create_clock -name chan_clk -period 2500 [get_ports chan_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 27.03 [get_clocks core_clk]
set_clock_uncertainty -setup 54.054 [get_clocks fab_clk]
set_clock_uncertainty -setup 75 [get_clocks chan_clk]
set_clock_uncertainty -setup 300 [get_clocks {reg_clk scan_clk}]
set_clock_uncertainty -hold 8 [all_clocks]

# scan_mode_i = 0 makes every root mux pass its functional clock, so scan_clk reaches only the
# scan port, and scan_en_i = 0 lets every clock gate follow its enable
set_case_analysis 0 [get_ports scan_mode_i]
set_case_analysis 0 [get_ports scan_en_i]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAMs have a typical view only, so their derate is doubled
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_2048x39 */fakeram7_64x28}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_2048x39 */fakeram7_64x28}]

source /opt/signoff/sdc.tcl

# fill port
set fab_edge [at_mean_arrival fab_clk]
set fill_inputs [get_ports -filter "direction == input" fill_*]
set fill_outputs [get_ports -filter "direction == output" fill_*]
set_input_delay {*}$fab_edge -max 810 $fill_inputs
set_input_delay {*}$fab_edge -min 0 $fill_inputs
set_output_delay {*}$fab_edge -max 810 $fill_outputs
set_output_delay {*}$fab_edge -min 0 $fill_outputs

# channel and status ports
set chan_edge [at_mean_arrival chan_clk]
set chan_inputs [get_ports {chan_ready_i* stat_valid_i* stat_data_i*}]
set chan_outputs [get_ports {chan_valid_o* chan_data_o* chan_tag_o* stat_ready_o*}]
set_input_delay {*}$chan_edge -max 1000 $chan_inputs
set_input_delay {*}$chan_edge -min 0 $chan_inputs
set_output_delay {*}$chan_edge -max 1000 $chan_outputs
set_output_delay {*}$chan_edge -min 0 $chan_outputs

# register port
set reg_edge [at_mean_arrival reg_clk]
set reg_inputs [get_ports {reg_req_i reg_write_i reg_addr_i* reg_wdata_i*}]
set reg_outputs [get_ports {reg_ack_o reg_rdata_o*}]
set_input_delay {*}$reg_edge -max 5000 $reg_inputs
set_input_delay {*}$reg_edge -min 0 $reg_inputs
set_output_delay {*}$reg_edge -max 5000 $reg_outputs
set_output_delay {*}$reg_edge -min 0 $reg_outputs

# scan port
set scan_edge [at_mean_arrival scan_clk]
set_input_delay {*}$scan_edge -max 5000 [get_ports scan_in_i*]
set_input_delay {*}$scan_edge -min 0 [get_ports scan_in_i*]
set_output_delay {*}$scan_edge -max 5000 [get_ports scan_out_o*]
set_output_delay {*}$scan_edge -min 0 [get_ports scan_out_o*]
# scan_out_o needs no exception here, because scan_mode_i = 0 holds its gates low

# The kit's scan flops keep an unconditional check at SI that ignores scan_en_i = 0. It is
# disabled so that chain hops between trees are not timed as functional crossings.
set_disable_timing -from CLK -to SI [get_lib_cells */SDFH*]

# resets
# Assertion is asynchronous and release passes a wsq_rst_sync in every domain, so each port is
# bounded by the shortest period and has no removal check.
set resets [get_ports {rst_core_n rst_fab_n rst_chan_n rst_reg_n}]
set_max_delay 900.9 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# synchronizer first stages
set sync_first [get_cells -hierarchical -filter "ref_name =~ DFFHQN*" *u_meta]

# Gray pointers, FIFO clear flags and the register request and acknowledge cross into a
# wsq_sync_bit. Each of these crossings has core_clk on one side, so the core period bounds them.
set_max_delay 900.9 -ignore_clock_latency -from [get_clocks core_clk] -to $sync_first
set_false_path -hold -from [get_clocks core_clk] -to $sync_first
set_max_delay 900.9 -ignore_clock_latency -from [get_clocks chan_clk] -to $sync_first
set_false_path -hold -from [get_clocks chan_clk] -to $sync_first
set_max_delay 900.9 -ignore_clock_latency -from [get_clocks reg_clk] -to $sync_first
set_false_path -hold -from [get_clocks reg_clk] -to $sync_first

# FIFO words
# A word is read only after the synchronized write pointer has passed it, two or more cycles of
# the reading clock after it was written.
set chan_words [get_cells -hierarchical {*u_chan_fifo.g_word*data_q* *u_chan_fifo.g_word*meta_q*}]
set_max_delay 900.9 -ignore_clock_latency -from $chan_words -to [get_clocks chan_clk]
set_false_path -hold -from $chan_words -to [get_clocks chan_clk]
set stat_words [get_cells -hierarchical *u_stat_fifo.g_word*data_q*]
set_max_delay 900.9 -ignore_clock_latency -from $stat_words -to [get_clocks core_clk]
set_false_path -hold -from $stat_words -to [get_clocks core_clk]

# register request
# Direction, address and data are taken at the same reg_clk edge as the request flop. The core takes
# them only once the request has passed its two-stage synchronizer, two or more core cycles later,
# and they hold until the next request.
set request_data [get_cells -hierarchical \
  {*u_reg_if.reg_write_q* *u_reg_if.reg_addr_q* *u_reg_if.reg_wdata_q*}]
set_max_delay 900.9 -ignore_clock_latency -from $request_data -to [get_clocks core_clk]
set_false_path -hold -from $request_data -to [get_clocks core_clk]

# register read data
# The core side sets the read data before it raises the acknowledge and holds it until the
# request drops. The reg_clk flops stop taking it once they see the synchronized acknowledge.
set read_data [get_cells -hierarchical *u_reg_if.rdata_q*]
set_max_delay 900.9 -ignore_clock_latency -from $read_data -to [get_clocks reg_clk]
set_false_path -hold -from $read_data -to [get_clocks reg_clk]
