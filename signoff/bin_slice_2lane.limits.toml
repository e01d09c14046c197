kind = "block"
kit = "ihp-sg13g2"
cells = 32000                      # twice the specification's estimate of 16,000 a partition, made for two lanes

[limits]
ir_drop_pct = 2.0                  # the slice's share of 3% per rail; the top holds 1.0%

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 8.68
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]
