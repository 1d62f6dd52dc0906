kind = "block"
kit = "asap7"
cells = 48000                  # planned size

[timing]
max_delay_ns = 0.909

# clocks by mode
[[timing.clock]]
name = "pix_clk"
modes = ["func"]
period_ns = 0.909                # 1.1 GHz speed grade; port budgets stay in ps
uncertainty_ns = [0.008, 0.031]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.031]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.031]

# port budgets by interface
[[timing.port]]
name = "quad_*"
modes = ["func"]
input_ns = [0.0, 0.417]
output_ns = [0.0, 0.417]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rf_busy*"
modes = ["func"]
input_ns = [0.0, 0.573]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rfw_*"
modes = ["func"]
output_ns = [0.0, 0.573]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "wc_*"
modes = ["func"]
input_ns = [0.0, 0.521]
output_ns = [0.0, 0.521]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[limits]
ir_drop_pct = 1.5              # the block's share of 3% a rail; the shader-engine grid takes the rest

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 1.5

# sustained mixed-mode workload, quads per 1000 cycles
[[goal]]
figure = "bench_quads_per_kcycle"
min = 750

# outline of the derivative shader engine: 3.1's die area at 2.0:1, long north-south
[[goal]]
figure = "die_area_um2"
min = 23700
max = 23711

[[goal]]
figure = "die_width_um"
min = 108.86
max = 108.87

[[goal]]
figure = "die_height_um"
min = 217.72
max = 217.74
