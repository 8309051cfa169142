# qrd_tile global route and antenna repair
source flow/qrd_tile/setup.tcl
set ::clock_tree_built 1
load_stage cts
set_dont_use $dont_use

# Global route
set_routing_layers -signal $min_routing_layer-$max_routing_layer
dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
tee -variable messages {global_route -congestion_iterations 30 -allow_congestion -verbose}
check_overflow $messages grt

# Antennas
repair_antennas $antenna_diode -iterations 5 -ratio_margin 10
check_antennas -report_file $build_dir/reports/grt_antenna.rpt
check_placement
global_connect
check_supplies grt

estimate_parasitics -global_routing
report_stage grt
save_stage grt
