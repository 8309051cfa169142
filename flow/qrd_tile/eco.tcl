# qrd_tile post-route repair against the extracted parasitics
source flow/qrd_tile/setup.tcl
set ::clock_tree_built 1
load_stage route
set_dont_use $dont_use
read_spef $build_dir/route.spef

# Repair
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set before [routing_snapshot]
global_route -start_incremental
if {$repair_setup_at_eco} {
    repair_timing -setup -setup_margin 0.0 -max_passes 4 -sequence "sizeup,swap,buffer"
}
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_delay_cells
detailed_placement

# Reroute
# Nets on a new, resized or moved cell lose their wires, since the old ones
# no longer meet its pins. Nothing is rerouted when repair changed nothing.
set touched [touched_nets $before]
puts "eco: [llength $touched] nets to reroute"
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $build_dir/reports/eco_congestion.rpt
if {[llength $touched]} {
    detailed_route -droute_end_iter $router_iterations -output_drc $build_dir/reports/eco_drc.rpt -verbose 1
    check_router_violations eco
    if {[check_antennas -report_file $build_dir/reports/eco_antenna.rpt] > 0} {
        error "routing: antenna violations after the ECO route, see $build_dir/reports/eco_antenna.rpt"
    }
}
check_placement
global_connect
check_supplies eco
save_stage eco

# Extracted timing
define_process_corner -ext_model_index 0 $rcx_rules
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/eco.spef
read_spef $build_dir/eco.spef
report_stage eco
