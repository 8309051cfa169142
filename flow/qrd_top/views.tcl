# qrd_top hand-off views: abstract LEF, netlists with and without supplies,
# parasitics and constraints of the final layout
source flow/qrd_top/setup.tcl
set views $build_dir/views
file mkdir $views

read_db $build_dir/final.odb
write_abstract_lef -bloat_occupied_layers $views/qrd_top.lef

# The kit's extraction rules have one model, so one SPEF serves every corner.
foreach {from to} [list final.v qrd_top.v final_pg.v qrd_top_pg.v final.spef qrd_top.spef final.gds qrd_top.gds] {
    file copy -force $build_dir/$from $views/$to
}
file copy -force $func_sdc $views/qrd_top_func.sdc
file copy -force $shift_sdc $views/qrd_top_shift.sdc
