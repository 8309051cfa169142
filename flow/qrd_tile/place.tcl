# qrd_tile placement: global placement, scan stitching, repair, legalization
source flow/qrd_tile/setup.tcl
load_stage pdn
set_dont_use $dont_use

if {$timing_driven_place} {
    global_placement -density $place_density -timing_driven
} else {
    global_placement -density $place_density
}

# Scan chains
stitch_chains [scan_flops] [scan_ports scan_in] [scan_ports scan_out]

# Electrical repair, then setup repair on the placement estimate
# repair_design skips nets under case analysis, which left scan_en driving
# every flop directly, so the scan enables are free while it runs.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
# Repair moves exclude new buffers: on a far-missed clock they string long
# rebuffer chains on side paths that later repair cannot undo.
if {$repair_setup_at_place} {
    estimate_parasitics -placement
    repair_timing -setup -setup_margin 0.0 -max_passes 4 -repair_tns 100 -sequence "unbuffer,sizeup,swap,clone,split"
    detailed_placement
}
check_placement
global_connect
check_supplies place

estimate_parasitics -placement
check_constraints place
report_stage place
save_stage place
