# Liberty model of hier_small_tile at one corner, from its netlist and parasitics
# sta -no_init -exit tests/cases/hier_small_models.tcl, with CORNER, SPEF and LIB set
set suffix [dict get {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C} $::env(CORNER)]
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$suffix.lib
read_verilog tests/cases/hier_small.v
link_design hier_small_tile
read_spef $::env(SPEF)
read_sdc tests/cases/hier_small_tile.sdc
write_timing_model -library_name hier_small_tile_$::env(CORNER) -cell_name hier_small_tile $::env(LIB)
