#!/bin/sh
# Builds and runs the top's unit checks with Verilator. A check that cannot
# be built or does not finish counts as failed.
set -u
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/top/unit}
SCHED=${SCHED:-$ROOT/rtl/qrd_sched_pkg.sv}
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
HERE=$ROOT/tests/unit/top
RTL=${RTL:-$ROOT/rtl}

if [ ! -f "$SCHED" ]; then
  echo "UNIT FAIL: no schedule package at $SCHED"
  exit 1
fi
mkdir -p "$BUILD"
verilator --binary -j 3 --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  -DFUNCTIONAL --Mdir "$BUILD/obj" --top-module qrd_top_unit_tb -o unit \
  "$RTL/qrd_pkg.sv" "$SCHED" "$HERE/unit_top_pkg.sv" \
  "$RTL/qrd_sync.sv" "$RTL/qrd_reset_sync.sv" "$RTL/qrd_test_clock_mux.sv" "$RTL/qrd_clock_gate.sv" \
  "$RTL/qrd_sram_1p_wrapper.sv" "$RTL/qrd_sram_2p_wrapper.sv" "$RTL/qrd_window_buffer.sv" \
  "$RTL/qrd_feeder.sv" "$RTL/qrd_bank_controller.sv" "$RTL/qrd_front_end.sv" \
  "$RTL/qrd_ring_node.sv" "$RTL/qrd_ring_crossing.sv" "$HERE/qrd_tile.sv" "$RTL/qrd_top.sv" \
  "$SRAM/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$CELL/sg13g2_stdcell.v" "$CELL/sg13g2_udp.v" \
  "$HERE/qrd_top_unit_tb.sv" > "$BUILD/build.log" 2>&1 || {
  tail -20 "$BUILD/build.log"
  echo "UNIT FAIL: build"
  exit 1
}
cd "$ROOT" && timeout 120 "$BUILD/obj/unit" "$@" | tee "$BUILD/run.log"
grep -q "^UNIT PASS" "$BUILD/run.log"
