#!/usr/bin/env bash
# Shift flush of the top's chains: scripts/flush_chains.sh [NETLIST], default build/qrd_top/place.v
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-build/qrd_top/place.v}
out=build/scan_flush
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p $out

# Cell models from Liberty, macros as empty shells
yosys -q -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $out/cells.v"
yosys -q -p "read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib; \
    read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib; \
    read_liberty -lib build/qrd_tile/views/qrd_tile_typical.lib; write_verilog -noattr -blackboxes $out/macros.v"

# The tile passes each chain straight through, so the bench sees the top's own flops alone
python3 - $out/macros.v <<'PYTHON'
import re, sys
path = sys.argv[1]
text = open(path).read()
start = text.index('module qrd_tile(')
end = text.index('endmodule', start)
text = text[:end] + '  assign scan_out = scan_in;\n' + text[end:]
open(path, 'w').write(text)
PYTHON

flops=$(grep -cE '^ *sg13g2_sdf[a-z0-9_]+ ' "$netlist")
iverilog -g2012 -o $out/flush.vvp -s qrd_top_scan_tb tb/qrd_top_scan_tb.sv $out/cells.v $out/macros.v "$netlist"
vvp -n $out/flush.vvp +flops=$flops | tee $out/flush.log
grep -q '^PASS' $out/flush.log
