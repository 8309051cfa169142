# qrd_tile post-route repair against the extracted parasitics
source flow/qrd_tile/setup.tcl
set ::clock_tree_built 1
load_stage route
set_dont_use $dont_use

eco_stage
report_stage eco
