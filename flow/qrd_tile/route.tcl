# qrd_tile detailed route, antenna check and extracted timing
source flow/qrd_tile/setup.tcl
set ::clock_tree_built 1
load_stage grt
set_dont_use $dont_use

route_stage
report_parasitic_annotation
report_clock_tree route
report_stage route
