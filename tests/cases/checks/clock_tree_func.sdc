create_clock -name core_clk -period 900.9 [get_ports core_clk]
create_clock -name fab_clk -period 1801.8 [get_ports fab_clk]
create_clock -name chan_clk -period 2500 [get_ports chan_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_case_analysis 0 [get_ports scan_mode_i]
set_case_analysis 0 [get_ports scan_en_i]

# far below what any buffer gives, so that the slew part fails too
set_max_transition 5 -clock_path [get_clocks core_clk]
