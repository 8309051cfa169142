# qrd_tile floorplan: outline, pins and scan flops
source flow/qrd_tile/setup.tcl

read_physical
read_libraries
read_verilog $build_dir/synth.v
link_design $design
read_constraints
set_parasitics_model

# Netlist
remove_buffers
swap_scan_flops
set_dont_use $dont_use

# Outline
# Width follows the cell area at the target utilization and aspect, but never
# drops below the factor pair and corridor that sit under the tile. The tie
# repair below gives every tied pin a tie cell of its own, so their area is
# counted in ahead (the reset pins of flops without a reset are most of it).
set units [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
set tie_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_tie* [$master getName]]} continue
    set each [expr {[$master getWidth] / $units * [$master getHeight] / $units}]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
        set tie_area [expr {$tie_area + $each * ([llength [$net getITerms]] - 2)}]
    }
}
set cell_area [expr {[cell_area_um2] + $tie_area}]
set core_area [expr {$cell_area / $utilization}]
set core_width [expr {max(sqrt($core_area / $aspect), $min_width - 2 * $core_margin_x)}]
set core_height [expr {$core_area / $core_width}]
set die_width [snap_up [expr {$core_width + 2 * $core_margin_x}] $track_x]
set die_height [snap_up [expr {$core_height + 2 * $core_margin_y}] $row_height]
if {[llength $die_outline]} {
    lassign $die_outline die_width die_height
    set fixed_core [expr {($die_width - 2 * $row_end_margin) * ($die_height - 2 * $core_margin_y)}]
    puts [check_outline_utilization $cell_area $fixed_core $max_utilization]
}
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $row_end_margin $core_margin_y [expr {$die_width - $row_end_margin}] [expr {$die_height - $core_margin_y}]]
make_kit_tracks
set_routing_layers -signal $min_routing_layer-$max_routing_layer
puts "outline: [format %.2f $die_width] x [format %.2f $die_height] um, cells [format %.0f $cell_area] um2 with [format %.0f $tie_area] um2 of ties to come"

# Pins
source flow/qrd_tile/pins.tcl

# Ties
foreach tie $tie_cells {
    repair_tie_fanout -separation 2 [lindex [get_lib_pins $tie] 0]
}

check_constraints floorplan 1
save_stage floorplan
