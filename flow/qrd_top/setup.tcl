# qrd_top settings, by stage

set design qrd_top
set func_sdc constraints/qrd_top_func.sdc
if {![info exists build_dir]} {
    set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]
}
set tile_views [file join [file dirname $build_dir] qrd_tile views]
set factor_memory RM_IHPSG13_2P_256x32_c2_bm_bist
set window_memory RM_IHPSG13_1P_256x32_c2_bm_bist
set macro_names [list $factor_memory $window_memory qrd_tile]
set macros [list qrd_tile [list lef $tile_views/qrd_tile.lef slow $tile_views/qrd_tile_slow.lib fast $tile_views/qrd_tile_fast.lib]]

# Instances, found by master and by these parts of their names (OpenROAD
# keeps the escapes of bracketed hierarchy names)
set tile_index_pattern {g_tile\\?\[([0-9]+)\\?\]}
set factor_half_pattern {u_factor_(i|q)}
set window_index_pattern {\\?\[([0-9]+)\\?\]}

# Scan
# Every synchronizer stage but the last, which no chain may end on (regular
# expressions on instance names)
set synchronizer_stages {
    {^u_(clk|ring)_reset(_copy)?\.stages\\?\[0\\?\]}
    {^u_ring_crossing\.u_[a-z_]+_sync\.stages\\?\[[0-2]\\?\]}
}

# Floorplan, north to south
# The ring margin holds the TopMetal power ring. The north strip (margin and
# rows) takes the clock root and the ring port registers.
set core_margin 20.16
set north_strip 40.32
set routing_channel 25.2
set bank_channel 60.48
set aspect 0.5
set min_logic_band 151.2
set sram_halo 5.0
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4
set pin_pitch 3.36

# Power grid
# TopMetal2 lines stay below 5 um wide. Wider ones need 5 um of spacing where
# they run side by side for over 50 um (TM2.bR), and the ring keeps 2 um.
set ring_width 4.8
set ring_spacing 2.0
set ring_offset 2.0
set top_strap_width 4.8
set top_strap_pitch 75.6
set sram_strap_width 2.4
set sram_strap_pitch 24.0

# Placement
set place_density 0.60
# CI may switch both off to save time; the figures come from full runs.
set timing_driven_place [expr {[info exists ::env(PLACE_TIMING_DRIVEN)] ? $::env(PLACE_TIMING_DRIVEN) : 1}]
set repair_setup_at_place [expr {[info exists ::env(REPAIR_SETUP_AT_PLACE)] ? $::env(REPAIR_SETUP_AT_PLACE) : 1}]

source flow/common/setup.tcl
