# qrd_top placement: global placement, scan stitching, repair, legalization
source flow/qrd_top/setup.tcl
load_stage pdn
set_dont_use $dont_use

# Test control
# scan_en and test_mode are constant in both sign-off modes. Their 3.7 ns port
# budget cannot reach the tiles' 3.0 ns pins or run the reset bypass at the
# functional period, so here they are bounded by the shift period instead and
# repair leaves them to the electrical fixes. With test_mode free the bypass
# also joins the raw ring reset to ring_out_valid, a path that no sign-off
# mode has.
set_max_delay 40.0 -from [get_ports {scan_en test_mode}]
set_false_path -from [get_ports {rst_n ring_rst_n}] -to [all_outputs]

if {$timing_driven_place} {
    global_placement -density $place_density -timing_driven
} else {
    global_placement -density $place_density
}

# Scan chains
# Each chain leaves the tile row at the east tile's scan_out and runs on
# through the top's own flops to its scan_out port.
set block [ord::get_db_block]
set east_tile ""
set east_index -1
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "qrd_tile"} continue
    regexp $tile_index_pattern [$inst getName] -> index
    if {$index > $east_index} {
        set east_index $index
        set east_tile $inst
    }
}
set starts {}
foreach port [scan_ports scan_out] {
    regexp {\[([0-9]+)\]$} $port -> bit
    lappend starts "[$east_tile getName]/scan_out\[$bit\]"
}
set no_end {}
foreach inst [scan_flops] {
    foreach pattern $synchronizer_stages {
        if {[regexp $pattern [$inst getName]]} { lappend no_end $inst }
    }
}
puts "scan: [llength $no_end] synchronizer stages kept off the chain ends"
stitch_chains [scan_flops] $starts [scan_ports scan_out] $no_end

# Port buffers and electrical repair
# Both commands skip nets under case analysis, which would leave scan_en
# driving all 5,204 scan flops straight from its port. The test controls are
# freed for them and held again after.
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
check_fanout 8

# Setup repair on the placement estimate, in the two legalized rounds of the
# common setup (repair_setup_rounds): new buffers capped at 3% and runs of
# rebuffer cells taken out after each round. Without buffers, the second
# pass left the 3 mm snap_tid nets to the window buffer 0.439 ns short.
if {$repair_setup_at_place} {
    repair_setup_rounds 2
}
check_placement
check_macros
global_connect
check_supplies place

estimate_parasitics -placement
check_constraints place
report_stage place
save_stage place
