# Habanera-QRD tile partition: limits from the specification.
kind = "block"
kit = "ihp-sg13g2"

# Ceiling: twice the planned 17,000 cells of one tile.
cells = 34000

[limits]
# Static drop of 3% a rail, shared equally between the tile and the top.
ir_drop_pct = 1.5

[routing]
# The tile routes on Metal1 to Metal5; TopMetal1 and TopMetal2 belong to the top.
top_layer = "Metal5"
top_supply_layer = "Metal5"

# Compute clock, 134.4 MHz.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.44
uncertainty_ns = [0.05, 0.22]

# Scan shift at 25 MHz.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]
