#!/usr/bin/env bash
# Hierarchy and utilization checks on small cases: each must pass on the good
# case and fail on the damaged one, with exit 1, or 2 where the damage leaves
# the check unable to run.
# bash tests/cases/hierarchy_small.sh WORK
set -u -o pipefail
cd "$(dirname "$0")/../.."
work=${1:-build/ci/hierarchy_small}
cases=tests/cases
mkdir -p "$work"

expect() {
    local wanted=$1 name=$2
    shift 2
    "$@" > "$work/$name.log" 2>&1
    local status=$?
    grep -E "^(PASS|FAIL|ERROR|NOTE)" "$work/$name.log" | sed "s/^/  $name: /"
    if [ "$status" -ne "$wanted" ]; then
        echo "$name: exit $status, wanted $wanted (log $work/$name.log)"
        return 1
    fi
}

# Parasitics, and the block's models written from the good ones
python3 $cases/hier_small_spef.py "$work/tile.spef" "$work/top.spef" || exit 1
python3 $cases/hier_small_spef.py "$work/tile_heavy.spef" "$work/top_heavy.spef" --heavy || exit 1
python3 $cases/hier_small_spef.py "$work/tile_dropped.spef" "$work/top_dropped.spef" --drop || exit 1
python3 $cases/hier_small_spef.py "$work/tile_abutted.spef" "$work/top_abutted.spef" --drop-top link || exit 1
python3 $cases/hier_small_spef.py "$work/tile_partial.spef" "$work/top_partial.spef" --drop-top launch || exit 1
python3 $cases/hier_small_spef.py "$work/tile_unlisted.spef" "$work/top_unlisted.spef" --unlist-port data_in || exit 1
for corner in slow typical fast; do
    CORNER=$corner SPEF=$work/tile.spef LIB=$work/hier_small_tile_$corner.lib \
        sta -no_init -exit $cases/hier_small_models.tcl > "$work/model_$corner.log" 2>&1 || { echo "model $corner failed"; exit 1; }
done

common=(--top hier_small --tile hier_small_tile --top-netlist $cases/hier_small.v --tile-netlist $cases/hier_small.v
        --top-spef "$work/top.spef" --tile-lib "$work/hier_small_tile_{corner}.lib" --memories
        --mode func=$cases/hier_small.sdc --insertion-window 0.1 0.3 --timeout 300)
failed=0
for check in timing models clocks; do
    expect 0 "$check" python3 scripts/check_hierarchy.py $check "${common[@]}" \
        --tile-spef "$work/tile.spef" --work "$work/good" || failed=1
    expect 1 "$check-heavy" python3 scripts/check_hierarchy.py $check "${common[@]}" \
        --tile-spef "$work/tile_heavy.spef" --work "$work/heavy" || failed=1
done
expect 1 "timing-net-missing" python3 scripts/check_hierarchy.py timing "${common[@]}" \
    --tile-spef "$work/tile_dropped.spef" --work "$work/dropped" || failed=1
# A block-to-block net without a top wire is an abutted pin and passes; a top
# register's net that reaches into a block unextracted is partly annotated.
expect 0 "timing-abutted" python3 scripts/check_hierarchy.py timing "${common[@]/$work\/top.spef/$work/top_abutted.spef}" \
    --tile-spef "$work/tile.spef" --work "$work/abutted" || failed=1
expect 0 "models-abutted" python3 scripts/check_hierarchy.py models "${common[@]/$work\/top.spef/$work/top_abutted.spef}" \
    --tile-spef "$work/tile.spef" --work "$work/abutted_models" || failed=1
expect 1 "timing-partial" python3 scripts/check_hierarchy.py timing "${common[@]/$work\/top.spef/$work/top_partial.spef}" \
    --tile-spef "$work/tile.spef" --work "$work/partial" || failed=1
# An abutted pin whose port net is missing from the block's SPEF leaves its
# lumped load unknown.
expect 2 "timing-abutted-unlisted" python3 scripts/check_hierarchy.py timing "${common[@]/$work\/top.spef/$work/top_abutted.spef}" \
    --tile-spef "$work/tile_unlisted.spef" --work "$work/unlisted" || failed=1
expect 2 "timing-no-spef" python3 scripts/check_hierarchy.py timing "${common[@]}" --work "$work/none" || failed=1

# Setup and hold tables joined into a model; a margin missing at one slew stops the join
expect 0 "liberty-tables" python3 scripts/tile_liberty.py "$work/hier_small_tile_slow.lib" $cases/hier_small_margins.tsv \
    $cases/hier_small_budgets.tsv "$work/hier_small_tables.lib" || failed=1
expect 1 "liberty-tables-gap" python3 scripts/tile_liberty.py "$work/hier_small_tile_slow.lib" $cases/hier_small_margins_gap.tsv \
    $cases/hier_small_budgets.tsv "$work/hier_small_gap.lib" || failed=1

OUT=$work openroad -no_init -exit $cases/utilization_small.tcl > "$work/utilization_small.log" 2>&1 || { echo "utilization case failed"; exit 1; }
for percent in 62 50; do
    expect $([ $percent = 62 ] && echo 0 || echo 1) "utilization-$percent" env FLOORPLAN=$work/utilization_small_$percent.odb \
        PLACED=$work/utilization_small_$percent.odb TARGET_PCT=62 openroad -no_init -exit scripts/check_utilization.tcl || failed=1
done
exit $failed
