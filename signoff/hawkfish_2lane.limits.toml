kind = "block"
kit = "ihp-sg13g2"
cells = 26000                      # twice the top's own estimate of 13,000

[limits]
ir_drop_pct = 1.0                  # the top's share of 3% per rail; slices hold 2.0%

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# Functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.68
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk_axi"
modes = ["func"]
period_ns = 17.36
uncertainty_ns = [0.05, 0.26]

# Scan shift at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.port]]
name = "hist_in_*"
modes = ["func"]
input_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "hist_out_*"
modes = ["func"]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 9.5]
output_ns = [0.0, 9.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 9.5]
driver = "sg13g2_buf_4"
load_ff = 10

# Clocks and resets
[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 10

# Tester interface in shift
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
driver = "sg13g2_buf_4"
load_ff = 10

[[goal]]
figure = "bench_cycles_per_pixel"
max = 8.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 37

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

# Outline of the two-lane derivative: about 2.93 mm2 of standard cells and SRAMs at 52% starting
# utilization need a core of about 5.63 mm2 (5.53 to 5.74 mm2 within one point), and the die adds
# the core margins.
[[goal]]
figure = "die_area_um2"
min = 5600000
max = 5860000

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.9
max = 2.1
