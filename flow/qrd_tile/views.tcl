# qrd_tile views for the top: abstract LEF, netlist, parasitics, constraints
# and one Liberty model a corner
# Each corner is written in a session of its own, because with several
# corners loaded every model takes the slow clock-to-output. The models come
# from the SDC without its driving cells, which would otherwise count into
# every arc.
source flow/qrd_tile/setup.tcl
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "final"}]
set views $build_dir/views
file mkdir $views

set channel [open $func_sdc]
set text [read $channel]
close $channel
set channel [open $views/views.sdc w]
puts $channel [regsub -all -line {^set_driving_cell .*$} $text {}]
close $channel

read_db $build_dir/$stage.odb
write_abstract_lef -bloat_occupied_layers $views/qrd_tile.lef

# Netlist, parasitics and constraints as routed
set spef $build_dir/$stage.spef
file copy -force $build_dir/$stage.v $views/qrd_tile.v
file copy -force $func_sdc $views/qrd_tile.sdc
if {[file exists $spef]} {
    file copy -force $spef $views/qrd_tile.spef
    set parasitics "read_spef $spef"
} elseif {$stage in {place cts}} {
    set parasitics "estimate_parasitics -placement"
} else {
    error "views: $stage has no extracted parasitics ($spef)"
}

set view_libs {
    slow sg13g2_stdcell_slow_1p08V_125C.lib
    typical sg13g2_stdcell_typ_1p20V_25C.lib
    fast sg13g2_stdcell_fast_1p32V_m40C.lib
}
set tree_built [expr {$stage ni {floorplan pdn place}}]
dict for {corner lib} $view_libs {
    set script $views/write_$corner.tcl
    set channel [open $script w]
    puts $channel "set ::clock_tree_built $tree_built"
    puts $channel "read_liberty $kit/sg13g2_stdcell/lib/$lib"
    puts $channel "read_db $build_dir/$stage.odb"
    puts $channel "source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl"
    puts $channel "read_sdc $views/views.sdc"
    puts $channel "unset_case_analysis \[get_ports {scan_en test_mode}\]"
    puts $channel $parasitics
    puts $channel "write_timing_model -library_name qrd_tile_$corner -cell_name qrd_tile $views/qrd_tile_$corner.lib"
    close $channel
    exec openroad -no_init -exit -threads 4 $script >& $views/write_$corner.log
}
