# Habanera-QRD top level: limits from the specification.
kind = "block"
kit = "ihp-sg13g2"

# Ceiling: twice the planned 14,000 cells of the top's own logic.
cells = 28000

[limits]
# Static drop of 3% a rail, shared equally between the tile and the top.
ir_drop_pct = 1.5

# Compute clock, 134.4 MHz.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.44
uncertainty_ns = [0.05, 0.22]

# Register ring clock, 20 MHz, asynchronous to clk.
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.22]

# Scan shift at 25 MHz on both clocks.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# Snapshot stream, AXI4-Stream in.
[[timing.port]]
name = "snap_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_2"
load_ff = 20

# Signatures, valid/ready in.
[[timing.port]]
name = "sig_*"
modes = ["func"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.7]
driver = "sg13g2_buf_2"
load_ff = 20

# Cancel requests, valid/ready in.
[[timing.port]]
name = "cancel_*"
modes = ["func"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.7]
driver = "sg13g2_buf_2"
load_ff = 20

# Weights, AXI4-Stream out.
[[timing.port]]
name = "weight_*"
modes = ["func"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.7]
driver = "sg13g2_buf_2"
load_ff = 20

# Register ring, timed against ring_clk.
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_2"
load_ff = 20

# Throughput: one update per 24 cycles at six tiles, 29 at five.
# The workload run prints 'FIGURE cycles_per_update N' and 'FIGURE tiles N'.
[[goal]]
figure = "update_cycles_over_target"
value = "bench_cycles_per_update - 24 - 5 * (6 - bench_tiles)"
max = 0

# The tile count is five or six.
[[goal]]
figure = "bench_tiles"
min = 5
max = 6
