# qrd_top tile-edge diodes, global route and antenna repair
source flow/qrd_top/setup.tcl
set ::clock_tree_built 1
load_stage cts
set_dont_use $dont_use

# Diodes at the tile edges
# The tile's abstract has no antenna values, so check_antennas sees neither
# the gates behind a tile input nor the diffusion behind a tile output, and
# nets across the tile's edge can break the rule in the GDS while the check
# passes. Every tile input and every gate that a tile drives gets a diode
# beside it. A diode for a pin on the west or east edge goes into the end
# channel level with it, and one for a pin on the north or south edge into
# the north strip or below the routing channel. The tile clk pins are left
# out, since each is driven from a buffer a row away.
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set diode [[ord::get_db] findMaster $antenna_diode]
set diodes 0

proc add_diode {net x y} {
    global block diode diodes units
    set inst [odb::dbInst_create $block $diode tile_edge_diode_$diodes]
    $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    incr diodes
}

set tile_loads {}
foreach tile [$block getInsts] {
    if {[[$tile getMaster] getName] ne "qrd_tile"} continue
    set box [$tile getBBox]
    set above [expr {[$box yMax] / $units + $row_height}]
    set below [expr {[$box yMin] / $units - $routing_channel - $row_height}]
    set middle [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    foreach pin [$tile getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[$pin isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && [[[$load getInst] getMaster] getName] ne "qrd_tile"} {
                    dict set tile_loads [$load getInst] [$load getMTerm] 1
                }
            }
            continue
        }
        if {[abutted $net]} continue
        set pin_box [$pin getBBox]
        set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $units}]
        if {[$pin_box xMax] <= [$box xMin] + $units} {
            add_diode $net [expr {[$box xMin] / $units - $row_end_channel / 2}] $y
        } elseif {[$pin_box xMin] >= [$box xMax] - $units} {
            add_diode $net [expr {[$box xMax] / $units + $row_end_channel / 2}] $y
        } else {
            add_diode $net [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $units}] [expr {$y > $middle ? $above : $below}]
        }
    }
}
dict for {inst terms} $tile_loads {
    lassign [$inst getLocation] x y
    foreach term [dict keys $terms] {
        add_diode [[$inst getITerm $term] getNet] [expr {$x / $units}] [expr {$y / $units}]
    }
}
puts "antennas: $diodes diodes at the tile edges"
detailed_placement
check_placement
global_connect

# Global route
global_route_stage grt

# Clock on routed wires
estimate_parasitics -global_routing
report_clk_domain grt_routed

# Repair on routed wires
# Some nets into the SRAMs detour through the crowded bank channels, and one
# address net reached its pins 2.5 ns late at the fast corner with the
# placement's small driver. Slew and hold are repaired against the routes,
# with the ECO's margins, since the detailed route and the diodes add load.
global_route -start_incremental

# The routed wires widened t17's domain from 0.752 ns after the tree to
# 0.834 ns (an SRAM clock pin 0.11 ns later, the earliest register 0.09 ns
# later), so the early leaves are delayed once more on them.
set latest [dict get [dict get [clk_domain_figures] slow] latency]
lassign [delay_early_leaves clk $latest $cts_clock_spread $chain_buffer $chain_step clk_grt_leaf_delay] delayed
puts "clock: $delayed early leaves delayed against [format %.3f $latest] ns"
repair_design -slew_margin [dict get $eco_design_margins slew] -cap_margin [dict get $eco_design_margins cap]
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin
repair_shift_hold
delay_tile_inputs $hold_margin
set_dont_use $hold_delay_cells
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/grt_incremental_congestion.rpt
estimate_parasitics -global_routing
report_clk_domain grt_repaired
check_clk_domain

# Antennas
repair_antennas $antenna_diode -iterations 5 -ratio_margin 10
check_antennas -report_file $build_dir/reports/grt_antenna.rpt
check_placement
global_connect
check_supplies grt

estimate_parasitics -global_routing
report_stage grt
save_stage grt
