# qrd_tile detailed route, antenna check and extracted timing
source flow/qrd_tile/setup.tcl
set ::clock_tree_built 1
load_stage grt
set_dont_use $dont_use

# Detailed route
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set router_options [list -droute_end_iter $router_iterations -output_drc $build_dir/reports/route_drc.rpt -verbose 1]
detailed_route {*}$router_options

# Antennas
# Each repair round reroutes the diodes' nets, so the check runs again.
set round 0
while {[check_antennas -report_file $build_dir/reports/route_antenna_$round.rpt] > 0} {
    if {[incr round] > 3} {
        error "routing: antenna violations remain after three repair rounds"
    }
    repair_antennas $antenna_diode -iterations 5
    detailed_route {*}$router_options
}

check_router_violations route
check_placement
global_connect
check_supplies route
save_stage route

# Extracted timing
# The database is written first, since extraction drops the router's patches.
define_process_corner -ext_model_index 0 $rcx_rules
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/route.spef
read_spef $build_dir/route.spef
report_parasitic_annotation
report_clock_tree route
report_stage route
