# qrd_tile global route and antenna repair
source flow/qrd_tile/setup.tcl
set ::clock_tree_built 1
load_stage cts
set_dont_use $dont_use

# Global route
global_route_stage grt

# Antennas
repair_antennas $antenna_diode -iterations 5 -ratio_margin 10
check_antennas -report_file $build_dir/reports/grt_antenna.rpt
check_placement
global_connect
check_supplies grt

estimate_parasitics -global_routing
report_stage grt
save_stage grt
