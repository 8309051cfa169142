#!/bin/sh
# Lints the top and its units with Verilator -Wall; the tile is taken from
# the unit checks' stand-in.
set -u
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
SCHED=${SCHED:-$ROOT/rtl/qrd_sched_pkg.sv}
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
HERE=$ROOT/tests/unit/top
RTL=${RTL:-$ROOT/rtl}
if [ ! -f "$SCHED" ]; then
  echo "LINT FAIL: no schedule package at $SCHED"
  exit 1
fi
verilator --lint-only -Wall --timing --timescale 1ns/1ps -DFUNCTIONAL -Wno-SPECIFYIGN "$HERE/lint.vlt" \
  "$RTL/qrd_pkg.sv" "$SCHED" "$HERE/unit_top_pkg.sv" \
  "$RTL/qrd_sync.sv" "$RTL/qrd_reset_sync.sv" "$RTL/qrd_test_clock_mux.sv" "$RTL/qrd_clock_gate.sv" \
  "$RTL/qrd_sram_1p_wrapper.sv" "$RTL/qrd_sram_2p_wrapper.sv" "$RTL/qrd_window_buffer.sv" \
  "$RTL/qrd_feeder.sv" "$RTL/qrd_bank_controller.sv" "$RTL/qrd_front_end.sv" \
  "$RTL/qrd_ring_node.sv" "$RTL/qrd_ring_crossing.sv" "$HERE/qrd_tile.sv" "$RTL/qrd_top.sv" \
  "$SRAM/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$CELL/sg13g2_stdcell.v" "$CELL/sg13g2_udp.v" \
  --top-module qrd_top && echo "LINT PASS"
