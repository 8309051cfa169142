# qrd_top fill, final checks and the final database, netlists and DEF
source flow/qrd_top/setup.tcl
set ::clock_tree_built 1
load_stage eco

join_abutted_pins
finish_stage
report_clk_domain final
report_stage final
check_annotation final
check_electrical final
check_clk_domain
