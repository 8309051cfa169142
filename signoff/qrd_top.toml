# Habanera-QRD top level: implementation files, modes, macros and crossings
include = "signoff/qrd_top.limits.toml"
design = "designs/qrd_top.json"
patience = 3

[files]
synth = "build/qrd_top/synth.v"
odb = "build/qrd_top/final.odb"
gds = "build/qrd_top/final.gds"

# Budgets of the ports that the specification leaves to the implementation
[[timing.port]]
name = "clk"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "ring_clk"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "rst_n"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "ring_rst_n"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 3.7]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 3.7]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 3.7]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 3.7]
load_ff = 20

# Shift: every port at half the 40 ns period
[[timing.port]]
name = "scan_en"
modes = ["shift"]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "test_mode"
modes = ["shift"]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[mode]]
name = "func"
sdc = ["constraints/qrd_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qrd_top_shift.sdc"]

# Factor memories, two under each tile
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Window memories
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "qrd_tile"
lef = "build/qrd_tile/views/qrd_tile.lef"
gds = "build/qrd_tile/final.gds"
lib = { slow = "build/qrd_tile/views/qrd_tile_slow.lib", typical = "build/qrd_tile/views/qrd_tile_typical.lib", fast = "build/qrd_tile/views/qrd_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain ones at the floorplan and the chains are stitched after global placement"

# Resets
# Each reset is asserted asynchronously and released through its own
# two-stage synchronizer; the copy of each reset into the other domain goes
# through a synchronizer of the same kind, so the reset entry covers both.
# Shift mode is not searched for crossings (only the chains shift), and test
# mode's reset bypass is held off in func mode by case analysis, so no test
# mode entry is needed.
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its own two-stage synchronizer, in its own domain and as its copy in the other"

# Ring handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_crossing.control_toggle", "u_ring_crossing.control_ack", "u_ring_crossing.status_toggle", "u_ring_crossing.status_ack"]
reason = "toggle handshakes between ring_clk and clk, each toggle and acknowledge through a four-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_crossing.control_hold", "u_ring_crossing.status_hold"]
reason = "held words, taken only when the synchronized toggle has moved"
