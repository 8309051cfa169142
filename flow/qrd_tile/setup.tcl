# qrd_tile settings, by stage

set design qrd_tile
set func_sdc constraints/qrd_tile_func.sdc
set shift_sdc constraints/qrd_tile_shift.sdc
set macros {}
set macro_names {}

# Floorplan
# The tile is at least as wide as the factor memory pair below it in the top
# (702.83 um) plus the 50 um routing corridor east of the pair.
set utilization 0.62
# The outline is held at that of b935ed8 (p15, 62% of its cells), so that the
# top's floorplan and the tile's pins stay where they are while the tile's
# RTL changes. A netlist whose cells need more than max_utilization of it
# stops the floorplan. An empty die_outline sizes the tile from its cells.
set die_outline {1357.92 2721.60}
set max_utilization 0.64
set aspect 2.0
set min_width 752.88
set core_margin_x 0.96
set core_margin_y 3.78
# Rows stop 1.44 um inside the west and east edges, three sites rather than
# the two the outline is sized with. The kit's cells carry their NWell 0.24
# to 0.3 um past their sides, so abutted tiles keep at least 2.28 um of PWell
# between their wells, over the 1.8 um that NW.b1 wants between wells of
# different nets. With rows at 0.96 um the strip was 1.44 um, legal only
# while the top's grid joins both tiles' VDD.
set row_end_margin 1.44
set side_pin_layer Metal3
set side_pin_pitch 1.68
set south_pin_layers {Metal2 Metal4}
set south_pin_pitch 0.96
set south_pin_end 10.0
set clock_pin_layer Metal4
set min_routing_layer Metal2
set max_routing_layer Metal5

# Power grid
set rail_width 0.44
set strap4_width 1.8
set strap4_pitch 48.0
set strap5_width 2.4
set strap5_pitch 48.0

# Placement
set place_density 0.70
# CI may switch both off to save time; the figures come from full runs.
set timing_driven_place [expr {[info exists ::env(PLACE_TIMING_DRIVEN)] ? $::env(PLACE_TIMING_DRIVEN) : 1}]
set repair_setup_at_place [expr {[info exists ::env(REPAIR_SETUP_AT_PLACE)] ? $::env(REPAIR_SETUP_AT_PLACE) : 1}]

# Clock tree
# The clk pin sits at the middle of the north edge, 2.6 mm from the far rows.
# With a repeater every 100 um the trunks took 18 to 19 buffers to a leaf and
# the latency reached 2.94 ns, so the repeaters sit 200 um apart.
set cts_root_buffer sg13g2_buf_16
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_buffer_distance 200
set cts_split_buffer sg13g2_buf_8
set cts_cluster_diameter 60
set clock_latency_window {2.0 2.7}
set clock_latency_target 2.35
set clock_delay_buffer sg13g2_buf_8
set clock_delay_step 0.09
set clock_skew_limit 0.5
# A leaf whose earliest register leads the latest by more than this is delayed (ns)
set early_leaf_spread 0.45
set hold_margin 0.03
set repair_setup_at_cts [expr {[info exists ::env(REPAIR_SETUP_AT_CTS)] ? $::env(REPAIR_SETUP_AT_CTS) : 1}]

# Routing
# Global route keeps more of Metal2 and Metal3 free than the kit's flat
# adjustment, because crowding Metal2 slows the detailed router most.
# Adjustments of 0.65 and 0.5 there overflowed at 81% placed utilization.
set layer_adjustments {Metal2 0.3 Metal3 0.3 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set router_iterations 64
# Slew and capacitance are repaired again in the ECO, on the extracted wires.
# The p11 tile reached sign-off with 5 pins over the slew limit at slow (a
# nor4_1 on a 436 um net) and one over capacitance (a port buffer_1 driving
# 1 mm to its register, 335 fF against 300 with sign-off's 1.12 scaling),
# since nothing repaired them after placement. Margins as at the top.
set eco_design_margins {slew 20 cap 25}
# The ECO repairs slew to the Liberty's limit (2.5 ns at slow) with the
# margin above, and setup by sizing alone. On p16 it repaired slew to
# 1.0 ns and setup with buffers as well, and its first round put in 751
# repair and 157 hold buffers. The 40 nets whose extracted capacitance
# then most exceeded their length all lay on the crowded east side between
# y = 1540 and 1990 um, where the side registers meet the east pins: the
# incremental reroute had detoured two-pin nets of 110 to 250 um to 0.25
# to 0.3 pF, and the round read -2.154 ns against the route's -1.103.
# Fewer new cells keep the reroute local.
set eco_setup_sequence "sizeup"
set repair_setup_at_eco [expr {[info exists ::env(REPAIR_SETUP_AT_ECO)] ? $::env(REPAIR_SETUP_AT_ECO) : 1}]

# Finish
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

source flow/common/setup.tcl
