kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[power]
corner = "slow_1p08V_125C"

# Speed grade of 135 MHz: the core clock is the only target that moves. The APB clock, scan shift,
# uncertainties and port budgets are those of the 115 MHz block.
[timing]
max_delay_ns = 7.407

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.407
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["clk", "pclk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["fe_*"]
modes = ["func", "shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
load_ff = 10

[[timing.port]]
name = ["rep_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["func", "shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "bench_samples_per_kcycle"
min = 3000

[[goal]]
figure = "bench_solver_latency_cycles"
max = 1000

[[goal]]
figure = "macro_area_um2"
min = 900614
max = 900615

# Drop-in for the 115 MHz block: the same die, 2,229.12 x 1,375.44 um
[[goal]]
figure = "die_area_um2"
max = 3066021
