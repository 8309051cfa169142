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
    delay_ring_shift_clock
}
set repair {repair_shift_hold; delay_tile_inputs $hold_margin}
eco_stage $repair $clock

# Repair estimates the new wires of its buffers, and some came out a third
# longer once routed, over their capacitance limit. Later rounds repair
# those on the extracted wires. On t12 the second round left one SRAM data
# pin at 0.668 ns against its 0.595 ns, behind a buf_1 that the first round
# had put on 200 um of wire, and so did a third. Rounds go on until no pin
# is over, three at most, and the third also takes the drivers of what is
# left one size up.
for {set round 2} {$round <= 4} {incr round} {
    if {![catch {check_electrical eco} message]} break
    if {$round == 4} { error $message }
    puts "eco: round $round ($message)"
    if {$round == 3} {
        eco_stage "$repair; upsize_over_limit_drivers" {} eco
    } else {
        eco_stage $repair {} eco
    }
}
report_clk_domain eco
report_stage eco
