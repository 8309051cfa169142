# qrd_tile fill, final checks and the final database, netlists and DEF
source flow/qrd_tile/setup.tcl
set ::clock_tree_built 1
load_stage eco

finish_stage
report_clock_tree final
report_stage final
