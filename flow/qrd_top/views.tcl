# qrd_top hand-off views
source flow/qrd_top/setup.tcl
set views $build_dir/views
file mkdir $views

# Layout and constraints
file copy -force $build_dir/final.gds $views/qrd_top.gds
file copy -force $func_sdc $views/qrd_top_func.sdc
file copy -force $shift_sdc $views/qrd_top_shift.sdc

# Abstract, with the TopMetal1 and TopMetal2 supply pins
read_db $build_dir/final.odb
write_abstract_lef -bloat_occupied_layers $views/qrd_top.lef

# Netlists
write_verilog -remove_cells [concat $filler_cells $antenna_diode] $views/qrd_top.v
write_verilog -include_pwr_gnd $views/qrd_top_pg.v

# Parasitics at each extraction corner, scaled as the tile's
define_process_corner -ext_model_index 0 $rcx_rules
extract_parasitics -ext_model_file $rcx_rules
write_spef $views/qrd_top_typical.spef
dict for {corner scale} $capacitance_scale {
    write_scaled_spef $views/qrd_top_typical.spef $scale $views/qrd_top_$corner.spef
}
