kind = "block"
kit = "asap7"
cells = 80000

[limits]
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x64 = 3.0
fakeram_256x128 = 5.0
fakeram7_64x256 = 5.0

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.74074
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["func"]
period_ns = 1.48148
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["clk_core", "clk_cfg"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = ["sym_*"]
modes = ["func"]
input_ns = [0.0, 0.296]
output_ns = [0.0, 0.296]

[[timing.port]]
name = ["chan_*"]
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]

[[timing.port]]
name = ["llr_*"]
modes = ["func"]
input_ns = [0.0, 0.408]
output_ns = [0.0, 0.408]

[[timing.port]]
name = ["axil_*"]
modes = ["func"]
input_ns = [0.0, 0.741]
output_ns = [0.0, 0.741]

[[goal]]
figure = "bench_cycles_per_pair"
max = 8.0

[[goal]]
figure = "die_area_um2"
max = 172535.0
