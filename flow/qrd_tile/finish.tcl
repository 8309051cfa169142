# qrd_tile fill, final checks and the final database, netlists and DEF
source flow/qrd_tile/setup.tcl
set ::clock_tree_built 1
load_stage eco

# Fill
# Plain fill only: the kit's decap cells break M1.b when placed after routing.
filler_placement $filler_cells
check_placement
global_connect
check_supplies final

# Final checks
if {![design_is_routed]} {
    error "routing: the final database has unrouted nets"
}
if {[check_antennas -report_file $build_dir/reports/final_antenna.rpt] > 0} {
    error "routing: antenna violations in the final database"
}

# Outputs
write_db $build_dir/final.odb
write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_pg.v
write_def $build_dir/final.def

# Extracted timing
define_process_corner -ext_model_index 0 $rcx_rules
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
report_clock_tree final
report_stage final
