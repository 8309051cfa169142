# qrd_tile hand-off views
source flow/qrd_tile/setup.tcl
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "final"}]
set views $build_dir/views
file mkdir $views

# Constraints
# The models are written from the functional SDC without its driving cells.
# write_timing_model would count the clock port's driving cell into every
# arc, and the inputs take their slew from the SDC's transitions.
file copy -force $func_sdc $views/qrd_tile_func.sdc
file copy -force $shift_sdc $views/qrd_tile_shift.sdc
set channel [open $func_sdc]
set text [read $channel]
close $channel
set channel [open $views/qrd_tile_models.sdc w]
puts $channel "# qrd_tile, functional mode without its driving cells, as its Liberty models were written (flow/qrd_tile/views.tcl)"
puts -nonewline $channel [regsub -all -line {^set_driving_cell .*\n} $text {}]
close $channel

read_db $build_dir/$stage.odb
write_abstract_lef -bloat_occupied_layers $views/qrd_tile.lef

# Netlists
write_verilog -remove_cells [concat $filler_cells $antenna_diode] $views/qrd_tile.v
write_verilog -include_pwr_gnd $views/qrd_tile_pg.v

# Parasitics at each extraction corner
# The kit's extraction rules hold one nominal model. The slow and fast SPEF
# scale its capacitance by 1.12 and 0.88 as sign-off scales its own.
if {$stage ni {floorplan pdn place cts grt}} {
    define_process_corner -ext_model_index 0 $rcx_rules
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $views/qrd_tile_typical.spef
    dict for {corner scale} $capacitance_scale {
        write_scaled_spef $views/qrd_tile_typical.spef $scale $views/qrd_tile_$corner.spef
    }
}

# Liberty, one corner a session
# With several corners loaded, every model takes the slow clock-to-output.
foreach corner {typical slow fast} {
    exec env MODEL_CORNER=$corner VIEW_STAGE=$stage BUILD_DIR=$build_dir \
        openroad -no_init -exit -threads 4 flow/qrd_tile/model.tcl >& $views/model_$corner.log
    exec python3 scripts/tile_liberty.py $views/qrd_tile_${corner}_arcs.lib $views/qrd_tile_${corner}_margins.tsv \
        $views/qrd_tile_${corner}_budgets.tsv $views/qrd_tile_$corner.lib >>& $views/model_$corner.log
}
