# rxeq_tile: the specification's limits for one equalizer tile (16 instances)
kind = "block"
kit = "asap7"
cells = 44000                  # twice the tile's estimate of 22,000

[limits]
ir_drop_pct = 1.0              # the tile's share of the 3% per rail; the top's grid takes 2%

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# core clock, functional
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.853333           # 1.171875 GHz
uncertainty_ns = [0.008, 0.026]

# scan shift
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.026]
