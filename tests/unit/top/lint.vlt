`verilator_config
// Kit models are not ours to lint
lint_off -file "*/libs.ref/*"
// The packages serve the tile as well
lint_off -rule UNUSEDPARAM -file "*/rtl/qrd_pkg.sv"
lint_off -rule UNUSEDPARAM -file "*/qrd_sched_pkg.sv"
// The stand-in tile and its package are test code
lint_off -file "*/tests/unit/top/qrd_tile.sv"
lint_off -file "*/tests/unit/top/unit_top_pkg.sv"
// The ring node gates bytes with its synchronized reset, and the ring side of
// the crossing waits on the clk reset copy, so both are also read as data
lint_off -rule SYNCASYNCNET -file "*/rtl/qrd_top.sv" -match "*ring_rst_sync_n*"
lint_off -rule SYNCASYNCNET -file "*/rtl/qrd_top.sv" -match "*clk_rst_copy_n*"
