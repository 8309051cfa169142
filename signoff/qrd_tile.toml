# Habanera-QRD tile partition: implementation files and modes
include = "signoff/qrd_tile.limits.toml"
design = "designs/qrd_tile.json"

[files]
synth = "build/qrd_tile/synth.v"
odb = "build/qrd_tile/final.odb"
gds = "build/qrd_tile/final.gds"

# TopMetal1 and TopMetal2 belong to the top
[routing]
top_layer = "Metal5"
top_supply_layer = "Metal5"

# Port budgets, derived in the specification (Timing budgets)
[[timing.port]]
name = "clk"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "eastward_*"
modes = ["func"]
input_ns = [-0.25, 3.9]
output_ns = [-0.25, 3.9]
driver = "sg13g2_buf_4"
load_ff = 110

[[timing.port]]
name = "westward_*"
modes = ["func"]
input_ns = [-0.25, 3.9]
output_ns = [-0.25, 3.9]
driver = "sg13g2_buf_4"
load_ff = 110

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [-0.25, 3.9]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [-0.25, 3.9]
load_ff = 110

[[timing.port]]
name = "factor_*"
modes = ["func"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]
driver = "sg13g2_buf_4"
load_ff = 180

[[timing.port]]
name = "broadcast_*"
modes = ["func"]
input_ns = [0.0, 4.4]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "tile_index*"
modes = ["func"]
input_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_en"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "test_mode"
driver = "sg13g2_buf_4"

# Shift: every port at half the 40 ns period, with the chain's hold margin
[[timing.port]]
name = "eastward_*"
modes = ["shift"]
input_ns = [-0.25, 20.0]
output_ns = [-0.25, 20.0]
driver = "sg13g2_buf_4"
load_ff = 110

[[timing.port]]
name = "westward_*"
modes = ["shift"]
input_ns = [-0.25, 20.0]
output_ns = [-0.25, 20.0]
driver = "sg13g2_buf_4"
load_ff = 110

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [-0.25, 20.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [-0.25, 20.0]
load_ff = 110

[[timing.port]]
name = "factor_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 180

[[timing.port]]
name = "broadcast_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "tile_index*"
modes = ["shift"]
input_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_n"
modes = ["shift"]
driver = "sg13g2_buf_4"

[[mode]]
name = "func"
sdc = ["constraints/qrd_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qrd_tile_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain ones at the floorplan and the chains are stitched after global placement"

# The tile is tested where it stands, by the top's bench, which needs the
# SRAM models of the top.
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[crossing]]
scheme = "static"
from = ["tile_index"]
reason = "the top ties each tile's position, so it never changes while the clock runs"

# The receiving tile follows its own copy of the schedule, so the fields that
# describe a chain beat (valid, kind, slot, row, conversion valid) and the
# broadcast's element-valid flag are carried for observation and read by no
# logic (specification, Hand-offs). The ports stay, so that every tile has
# the plan's interface and abutted tiles chain pin to pin.
[[allow]]
what = "unread_input"
names = ["broadcast_elem_valid",
         "eastward_in_valid", "eastward_in_conv_valid", "eastward_in_kind", "eastward_in_slot", "eastward_in_row",
         "westward_in_valid", "westward_in_conv_valid", "westward_in_kind", "westward_in_slot", "westward_in_row"]
reason = "beat descriptions for observation; the receiving tile follows its own schedule (specification, Hand-offs)"
