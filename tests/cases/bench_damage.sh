#!/usr/bin/env bash
# Plays the testbench on copies of the RTL, each with one patch from
# bench_damage/ applied. Every damaged copy must fail one of the runs named on
# its patch's "runs:" line; a copy that cannot be patched or built is an error.
# bash tests/cases/bench_damage.sh [WORK] [PATCH...]
set -u -o pipefail
cd "$(dirname "$0")/../.."
work=${1:-build/bench_damage}
shift || true
patches=("$@")
if [ ${#patches[@]} -eq 0 ]; then
    patches=(tests/cases/bench_damage/*.patch)
fi
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cell=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
bench_files=$(python3 -c "import json; print(' '.join(json.load(open('designs/qrd_top.json'))['bench']['files']))")
status=0

for patch in "${patches[@]}"; do
    name=$(basename "$patch" .patch)
    dir=$work/$name
    rm -rf "$dir"
    mkdir -p "$dir"
    cp -r rtl "$dir/rtl"
    if ! patch -s -d "$dir" -p1 < "$patch" > "$dir/patch.log" 2>&1; then
        echo "ERROR $name: the patch does not apply (log $dir/patch.log)"
        status=2
        continue
    fi

    # The bench's files, with the damaged RTL in place of rtl/
    files=""
    for file in $bench_files; do
        case $file in
            rtl/*) files="$files $dir/$file" ;;
            *) files="$files $file" ;;
        esac
    done
    if ! verilator --binary -j 2 --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
            -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN -DFUNCTIONAL \
            --Mdir "$dir/obj" --top-module qrd_tb -o bench --x-initial unique --x-assign unique \
            "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
            "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
            "$cell/sg13g2_stdcell.v" "$cell/sg13g2_udp.v" $files > "$dir/build.log" 2>&1; then
        echo "ERROR $name: the bench does not build (log $dir/build.log)"
        status=2
        continue
    fi

    runs=$(sed -n 's/^runs: *//p' "$patch" | head -1)
    if [ -z "$runs" ]; then
        echo "ERROR $name: no runs: line"
        status=2
        continue
    fi
    caught=""
    IFS=';' read -r -a run_list <<< "$runs"
    for run in "${run_list[@]}"; do
        log=$dir/run.$(echo $run | tr -d '+' | tr ' ' ',').log
        timeout 600 "$dir/obj/bench" +verilator+seed+1 $run > "$log" 2>&1
        if ! grep -q "^BENCH PASS" "$log" || grep -q "BENCH FAIL" "$log"; then
            caught="$caught [$run] $(grep -m1 "BENCH FAIL" "$log")"
        fi
    done
    if [ -n "$caught" ]; then
        echo "CAUGHT $name:$caught"
    else
        echo "MISSED $name: every run passed"
        status=1
    fi
done
exit $status
