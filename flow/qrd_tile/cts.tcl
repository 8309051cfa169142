# qrd_tile clock tree, then timing repair against the built tree
source flow/qrd_tile/setup.tcl
load_stage place
set_dont_use $dont_use

# The kit's clock wire estimate is a Metal2-like average, which read the p11
# tree 0.35 ns longer than its extracted wires. Metal4 came within 0.05 ns.
foreach corner [dict keys $capacitance_scale] {
    set_wire_rc -clock -corner $corner -layer Metal4
}

# Tree
# IHP's fanout limit of 8 binds the tree too, so leaves take 8 sinks at most.
# Gated branches are kept at the levels of the free ones.
estimate_parasitics -placement
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance -balance_levels
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
split_wide_clock_nets 8 $cts_split_buffer
detailed_placement

# Insertion delay
# The top places the tile's registers 2.0 to 2.7 ns behind its clock pin.
# The tree alone reaches about 1.9 ns, so a chain of buffers at the pin
# brings the mean to the middle of the window. The first buffer also takes
# the wire from the pin to the tree's root behind it, which the measure
# leaves out before. Later ones add about clock_delay_step each.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set delay_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $units}]
set delay_y [expr {[[$block getCoreArea] yMax] / $units - 2 * $row_height}]
set delay_stages 0
for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    lassign [dict get [clock_latencies clk 1] slow] count low mean high
    puts [format "clock: mean %.3f ns behind the pin with %d delay stages" $mean $delay_stages]
    if {$mean >= $clock_latency_target - 0.05} break
    set added [expr {$delay_stages == 0 ? 1 : max(1, round(($clock_latency_target - $mean) / $clock_delay_step))}]
    for {set stage 0} {$stage < $added} {incr stage} {
        incr delay_stages
        insert_buffer -buffer_cell $clock_delay_buffer -net clk -location [list $delay_x $delay_y] \
            -buffer_name clk_delay_$delay_stages -net_name clk_delay_$delay_stages
    }
    detailed_placement
}

# Early leaves
# The builder balances gated against free branches coarsely, and the split
# of small gated roots adds a level below it. On p16 an angle rotator's load
# gate, split twice, clocked its registers at 2.718 ns and 26 free registers
# read under 2.22 ns, 0.509 ns apart at slow against the 0.5 ns limit. A leaf
# whose earliest register leads the latest by more than early_leaf_spread
# gets buffers in front of it, as long as its own latest stays behind.
estimate_parasitics -placement
lassign [delay_early_leaves clk {} $early_leaf_spread $clock_delay_buffer $clock_delay_step clk_leaf_delay] delayed_leaves latest
puts "clock: $delayed_leaves early leaves delayed, latest register at [format %.3f $latest] ns"
if {$delayed_leaves} {
    detailed_placement
}

# The port budgets follow the tree: read the constraints again now that
# at_mean_arrival can name a reference register.
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree cts_tree
check_clock_tree $clock_latency_window $clock_skew_limit

# Repair
# REPAIR_SETUP_AT_CTS=0 leaves setup alone, for a trial database whose
# setup miss comes from older RTL and would only cost hours here.
if {$repair_setup_at_cts} {
    repair_setup_rounds 2
}

# Hold
# The chain inputs need 0.30 ns to their registers at the fast corner. With
# buf_1 alone that took about 3,400 buffers beside the chain pins, and global
# route overflowed there, so hold repair may use the kit's delay cells.
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin

# The functional SDC holds scan_en at 0, which hides the chain links, so
# their hold is repaired once more in the shift mode. Both files set the same
# ports, and only the shift mode's constant rst_n must be taken back after.
read_constraints $shift_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
read_constraints
unset_case_analysis [get_ports rst_n]
set_propagated_clock [all_clocks]
set_dont_use $hold_delay_cells
detailed_placement
check_placement
global_connect
check_supplies cts

estimate_parasitics -placement
check_constraints cts
report_clock_tree cts
report_stage cts
save_stage cts
