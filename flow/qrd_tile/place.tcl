# qrd_tile placement: global placement, scan stitching, repair, legalization
source flow/qrd_tile/setup.tcl
load_stage pdn
set_dont_use $dont_use

# Trial: the vectoring loop's stage registers held in a region of their own
# (TILE_LOOP_REGION="x0 y0 x1 y1" in um). On p18 they spread over 570 by
# 770 um, and the loop's routed path is about 2 ns longer than the cell's
# own without wires.
if {[info exists ::env(TILE_LOOP_REGION)]} {
    lassign $::env(TILE_LOOP_REGION) x0 y0 x1 y1
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block vectoring_loop]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($x0 * $units)}] [expr {round($y0 * $units)}] \
        [expr {round($x1 * $units)}] [expr {round($y1 * $units)}]
    set group [odb::dbGroup_create $region vectoring_loop]
    set count 0
    foreach inst [$block getInsts] {
        if {[string match {u_vectoring.g_loop_load*} [$inst getName]]} {
            $group addInst $inst
            incr count
        }
    }
    puts "place: $count vectoring loop registers held in $x0 $y0 $x1 $y1 um"
}

if {$timing_driven_place} {
    global_placement -density $place_density -timing_driven
} else {
    global_placement -density $place_density
}

# Scan chains
stitch_chains [scan_flops] [scan_ports scan_in] [scan_ports scan_out]

# Port buffers, electrical repair, then setup repair on the placement
# estimate. Both buffer_ports and repair_design skip nets under case
# analysis, which left scan_en driving every flop directly, so the scan
# enables are free while they run. Every port gets its own buffer, so that
# no port meets logic directly and the tile's port timing does not hang on
# the logic behind it.
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
# Setup repair in two legalized rounds (repair_setup_rounds in the common
# setup).
if {$repair_setup_at_place} {
    repair_setup_rounds 2
}
check_placement
global_connect
check_supplies place

estimate_parasitics -placement
check_constraints place
report_stage place
save_stage place
