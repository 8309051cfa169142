# qrd_top post-route repair against the extracted parasitics
source flow/qrd_top/setup.tcl
set ::clock_tree_built 1
# ECO_FIRST_ROUND above 1 takes up the rounds below on the saved ECO
# database and its extraction, so that a further round starts from the
# stage that changed.
set first_round [expr {[info exists ::env(ECO_FIRST_ROUND)] ? $::env(ECO_FIRST_ROUND) : 1}]
load_stage [expr {$first_round == 1 ? "route" : "eco"}]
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
    uplevel #0 $clock_split
}
set repair {repair_shift_hold; delay_tile_inputs $hold_margin; delay_ring_outputs; buffer_macro_outputs $macro_output_buffer}
# Useful skew in every round. On t16 the bank controller's issue decision
# (the front end's head search into issue_slot, busy, timer and reserved)
# held every failing setup path at sign-off, captured by leaves of the
# issue and state clock gates about 0.6 ns earlier than the launching
# queue_first, while those registers' own paths had 0.4 to 1.2 ns to give.
# Their leaves get buffers up to the domain's latest register, so the
# domain's spread does not grow (delay_capture_leaves). Twelve leaves
# qualified there, and the worst setup read -0.433 ns on their estimated
# wires against -0.544 ns.
set clock_split {
    puts "clock: [split_far_clock_leaves clk_leaf_split_$round] far clock leaves split"
    puts "clock: [advance_launch_registers clk clk_advance_$round] launch registers advanced"
    set latest [dict get [dict get [clk_domain_figures] slow] latency]
    puts "clock: [delay_capture_leaves clk [expr {$latest - $useful_skew_margin}] $chain_buffer $chain_step clk_skew_$round] capture leaves delayed"
    puts "clock: [advance_late_subtrees [expr {$clock_skew_limit - $late_subtree_margin}]] late subtrees advanced"
    set latest [dict get [dict get [clk_domain_figures] slow] latency]
    puts "clock: [delay_capture_registers clk [expr {$latest - $useful_skew_margin}] $chain_buffer $chain_step clk_register_skew_$round] capture registers delayed"
}
set round 1
if {$first_round == 1} {
    eco_stage $repair $clock
} else {
    read_stage_parasitics eco
    set_propagated_clock [all_clocks]
}

# Repair estimates the new wires of its buffers, and some came out a third
# longer once routed, over their capacitance limit. Later rounds repair
# those on the extracted wires. On t12 the second round left one SRAM data
# pin at 0.668 ns against its 0.595 ns, behind a buf_1 that the first round
# had put on 200 um of wire, and so did a third. Rounds go on until no pin
# is over, and from the third on they also take the drivers of what is left
# one size up.
# Rounds also go on while the extracted setup at slow is below
# eco_setup_floor, or while a clock leaf reaches a register over its slew
# (far_clock_leaves), or while a macro output is over its bus limit (in
# check_electrical), six rounds at most. On t14 the later rounds' slew
# repair put buf_1 cells on 132 and 165 fF of tile 0's reset net and on
# 267 fF of a scan net across the row; that round's setup repair, on the
# estimate of their wires, ended at -0.142 ns, and the extracted wires
# read -0.981 ns. A further round sizes them on the extracted wires.
# ECO_LAST_ROUND lowers the limit for a run that must end sooner.
set last_round [expr {[info exists ::env(ECO_LAST_ROUND)] ? $::env(ECO_LAST_ROUND) : 6}]
for {set round [expr {max(2, $first_round)}]} {1} {incr round} {
    set electrical [catch {check_electrical eco} message]
    set reasons [expr {$electrical ? [list $message] : {}}]
    set wns [eco_setup_wns]
    if {$wns < $eco_setup_floor} {
        lappend reasons [format "setup %.3f ns at slow, below %.2f" $wns $eco_setup_floor]
    }
    set spread [dict get [dict get [clk_domain_figures] slow] spread]
    if {$spread > $clock_skew_limit} {
        lappend reasons [format "clk domain spread %.3f ns at slow, over %.1f" $spread $clock_skew_limit]
    }
    if {[set far [llength [far_clock_leaves]]]} {
        lappend reasons "$far clock leaves over [format %.2f $leaf_split_slew] ns at a register"
    }
    if {![llength $reasons]} break
    if {$round > $last_round} {
        if {$electrical} { error $message }
        puts "eco: [join $reasons {; }] after round $last_round, left to sign-off"
        break
    }
    puts "eco: round $round ([join $reasons {; }])"
    set steps $repair
    if {$round >= 3} { append steps "; upsize_over_limit_drivers" }
    eco_stage $steps $clock_split eco
}
report_clk_domain eco
report_stage eco
