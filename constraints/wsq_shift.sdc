create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# scan_mode_i = 1 makes every root mux select scan_clk, and scan_en_i = 1 holds every clock gate
# open and selects SI at every scan flop
set_case_analysis 1 [get_ports scan_mode_i]
set_case_analysis 1 [get_ports scan_en_i]

# The kit's scan flops keep an unconditional check at D that ignores scan_en_i = 1. It is
# disabled so that functional paths are not timed under scan_clk while every flop takes SI.
set_disable_timing -from CLK -to D [get_lib_cells */SDFH*]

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

# every port
# The tester drives the resets against scan_clk as well, so here they are timed like the other
# inputs and meet their wsq_rst_sync stages with recovery and removal checks.
set scan_edge [at_mean_arrival scan_clk]
set shift_inputs [all_inputs -no_clocks]
set_input_delay {*}$scan_edge -max 5000 $shift_inputs
set_input_delay {*}$scan_edge -min 0 $shift_inputs
set_output_delay {*}$scan_edge -max 5000 [all_outputs]
set_output_delay {*}$scan_edge -min 0 [all_outputs]
