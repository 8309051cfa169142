# qrd_top post-route repair against the extracted parasitics
source flow/qrd_top/setup.tcl
set ::clock_tree_built 1
load_stage route
set_dont_use $dont_use

eco_stage {repair_shift_hold; delay_tile_inputs $hold_margin}
report_clk_domain eco
report_stage eco
