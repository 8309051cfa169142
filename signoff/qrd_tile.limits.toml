# Habanera-QRD tile partition: limits from the specification.
kind = "block"
kit = "ihp-sg13g2"

# Ceiling: twice the 167,000 synthesized cells of one tile at RTL freeze.
# The first estimate of 17,000 did not hold for CORDIC rotators that take one
# complex rotation a cycle.
cells = 334000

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

# Outline from 62% utilization of the tile's synthesized cells at RTL freeze
# (1367.52 x 2740.50 um), with room for the clock gates.
[[goal]]
figure = "die_area_um2"
max = 3800000
