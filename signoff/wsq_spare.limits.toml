kind = "block"
kit = "asap7"
cells = 170000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_2048x39 = 3.5
macro_mw.fakeram7_64x28 = 0.5

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.9009
uncertainty_ns = [0.008, 0.02703]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 1.8018
uncertainty_ns = [0.008, 0.05405]

[[timing.clock]]
name = "chan_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = ["fill_*"]
modes = ["func"]
input_ns = [0.0, 0.81]
output_ns = [0.0, 0.81]

[[timing.port]]
name = ["chan_*", "stat_*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "bench_reload_cycles_per_word"
max = 3.0

[[goal]]
figure = "bench_reload_cycles_per_word_spaced"
max = 3.0

[[goal]]
figure = "die_area_um2"
max = 148400

[[goal]]
figure = "power_mw"
max = 130
