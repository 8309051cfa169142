# qrd_top post-route repair against the extracted parasitics
source flow/qrd_top/setup.tcl
set ::clock_tree_built 1
load_stage route
set_dont_use $dont_use

# The tile clk pins, balanced on the placement estimate, came out 0.35 ns
# apart on extracted wires in the first full pass. They are trimmed once more
# on the extracted wires before any repair. The new nets have no parasitics
# until the reroute, so one round is taken, not a loop.
# On t9 the extracted wires spread the domain's registers over 0.818 ns
# (top registers 4.150 to 4.968 ns, tile registers 4.325 to 4.908 ns),
# against 0.658 ns on the global routes, so the finish stage stopped. Leaves
# whose earliest register leads the domain's latest by more than
# eco_clock_spread get chain buffers in front of them first, on the same
# extracted wires.
set clock {
    set latest [dict get [dict get [clk_domain_figures] slow] latency]
    lassign [delay_early_leaves clk $latest $eco_clock_spread $chain_buffer $chain_step clk_eco_leaf_delay] delayed
    puts "clock: $delayed early leaves delayed against [format %.3f $latest] ns"
    trim_tile_pins [tile_instances] clk_tile_trim
}
set repair {repair_shift_hold; delay_tile_inputs $hold_margin}
eco_stage $repair $clock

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
