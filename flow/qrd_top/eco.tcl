# qrd_top post-route repair against the extracted parasitics
source flow/qrd_top/setup.tcl
set ::clock_tree_built 1
load_stage route
set_dont_use $dont_use

# The tile clk pins, balanced on the placement estimate, came out 0.35 ns
# apart on extracted wires in the first full pass. They are trimmed once more
# on the extracted wires before any repair. The new nets have no parasitics
# until the reroute, so one round is taken, not a loop.
set repair {repair_shift_hold; delay_tile_inputs $hold_margin}
eco_stage $repair {trim_tile_pins [tile_instances] clk_tile_trim}

# Repair estimates the new wires of its buffers, and some came out a third
# longer once routed, over their capacitance limit. A second round repairs
# those on the extracted wires.
if {[catch {check_electrical eco} message]} {
    puts "eco: second round ($message)"
    eco_stage $repair {} eco
}
check_electrical eco
report_clk_domain eco
report_stage eco
