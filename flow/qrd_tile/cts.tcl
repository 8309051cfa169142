# qrd_tile clock tree, then timing repair against the built tree
source flow/qrd_tile/setup.tcl
load_stage place
set_dont_use $dont_use

# Tree
# IHP's fanout limit of 8 binds the tree too, so leaves take 8 sinks at most.
estimate_parasitics -placement
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 100
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
detailed_placement

# The port budgets follow the tree: read the constraints again now that
# at_mean_arrival can name a reference register.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing -setup -hold -hold_margin 0.03 -max_passes 4
detailed_placement
check_placement
global_connect
check_supplies cts

estimate_parasitics -placement
check_constraints cts
report_stage cts
save_stage cts
