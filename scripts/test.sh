#!/usr/bin/env bash
# Project checks: model and unit tests, own gate-level, hierarchy and
# utilization checks on small cases,
# sources, benches and mutants, tile flow through global placement, early
# sign-off of both levels, floorplan check, flow checks on bad input.
# The mutants run on cores of their own beside the rest, each lane in order.
set -u -o pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

export HOME="$PWD/build/ci/home"
mkdir -p "$HOME"
# Cores: the range this script may use (all by default), split in two lanes
ALLOWED=$(awk '/^Cpus_allowed_list/ {print $2}' /proc/self/status)
if [[ "$ALLOWED" =~ ^([0-9]+)-([0-9]+)$ ]]; then
    BASE=${BASH_REMATCH[1]}
else
    BASE=0
fi
CORES=$(nproc)
if [ "$CORES" -ge 12 ]; then
    MUTANT_JOBS=$((CORES / 2 - 1))
else
    MUTANT_JOBS=$CORES
fi
MUTANT_CPUS=$BASE-$((BASE + MUTANT_JOBS - 1))
FIRST=$((CORES >= 12 ? BASE + MUTANT_JOBS : BASE))
LAST=$((BASE + CORES - 1))
THREADS=$((LAST - FIRST + 1 > 8 ? 8 : LAST - FIRST + 1))
FLOW_CPUS=$FIRST-$((FIRST + THREADS - 1))
CHECK_CPUS=$FIRST-$LAST
SYNTH_CPUS=$((FIRST + THREADS <= LAST ? FIRST + THREADS : LAST))
results=build/ci/results
rm -f $results

step() {
    local name=$1
    shift
    echo "=== $name"
    local start=$SECONDS
    if "$@"; then
        echo "passed $name" >> $results
        echo "=== $name: passed in $((SECONDS - start)) s"
    else
        echo "FAILED $name" >> $results
        echo "=== $name: FAILED in $((SECONDS - start)) s"
    fi
}

check_floorplan() {
    LEVEL=$1 DATABASE=$2 taskset -c $FLOW_CPUS openroad -no_init -exit scripts/check_floorplan.tcl 2>&1 \
        | grep -E "^(PASS|FAIL)|passed,"
}

# The damaged copy must fail on exactly what was damaged: a pin off its track
# and a broken chain.
check_fails_on_damage() {
    DATABASE=build/qrd_tile/place.odb DAMAGED=build/ci/damaged.odb \
        taskset -c $FLOW_CPUS openroad -no_init -exit scripts/damage_floorplan.tcl > build/ci/damage.log 2>&1 || return 1
    local report
    report=$(check_floorplan qrd_tile build/ci/damaged.odb)
    local status=$?
    echo "$report"
    [ "$status" -ne 0 ] && grep -q "^FAIL matching tracks" <<< "$report" && grep -q "^FAIL chain" <<< "$report"
}

# The reset and scan checks on small netlists: each must pass on the good
# case and fail on the damaged ones.
own_checks_on_small_cases() {
    local cases=tests/cases
    python3 scripts/check_reset.py reset_small $cases/reset_small.v --design $cases/reset_small.json \
        --work build/ci/reset_small || return 1
    python3 scripts/check_reset.py reset_small $cases/reset_small_no_reset.v --design $cases/reset_small.json \
        --work build/ci/reset_small_no_reset --expect-fail || return 1
    python3 scripts/check_clock_gating.py clock_gating_small $cases/clock_gating_small.v \
        --design $cases/clock_gating_small.json --reasons $cases/clock_gating_small.csv || return 1
    python3 scripts/check_clock_gating.py clock_gating_small $cases/clock_gating_small_ungated.v \
        --design $cases/clock_gating_small.json --reasons $cases/clock_gating_small.csv --expect-fail || return 1
    python3 scripts/check_clock_gating.py clock_gating_small $cases/clock_gating_small.v \
        --design $cases/clock_gating_small.json --reasons $cases/clock_gating_small_no_reasons.csv \
        --expect-fail || return 1
    local damage
    for damage in "" cut swap gate; do
        python3 scripts/check_scan.py scan_small $cases/scan_small.v --design $cases/scan_small.json \
            --work build/ci/scan_small$damage ${damage:+--damage $damage} || return 1
    done
}

mutant_lane() {
    # Mutants of the RTL against the bench
    step "qrd_top mutants" taskset -c $MUTANT_CPUS signoff run signoff/qrd_top.toml --only mutants -j $MUTANT_JOBS \
        --out build/signoff/qrd_top.mutants
}

check_lane() {
    # Model, schedule and unit tests
    step "model tests" python3 -m pytest -q model/test_model.py
    step "arithmetic package is current" python3 model/qrd_arith.py --check
    step "schedule package is current" python3 model/schedule.py --check --quiet
    step "unit tests" python3 tests/unit/run_units.py
    step "top lint" bash tests/unit/top/lint.sh
    step "top unit testbench" bash tests/unit/top/run.sh
    step "top lint and unit checks on damaged copies" bash tests/unit/top/run_damaged.sh
    step "packed bank check" python3 model/schedule.py --check --packed --quiet
    step "reset, scan and clock gating checks on small cases" own_checks_on_small_cases
    step "hierarchy and utilization checks on small cases" bash tests/cases/hierarchy_small.sh build/ci/hierarchy_small
    step "TopMetal2 spacing and abutment checks on small cases" make --no-print-directory BUILD=build/ci CPUS=$FLOW_CPUS check-tm2-spacing-case check-abutment-case

    # Sources and benches
    step "qrd_tile sources" signoff run signoff/qrd_tile.toml --only lock,design,bench --out build/signoff/qrd_tile.sources
    # Line and branch coverage of the bench, from RTL freeze on. The top's run
    # counts every RTL file of both levels, the tile's included.
    step "qrd_top sources and coverage" signoff run signoff/qrd_top.toml --only lock,design,bench,coverage --out build/signoff/qrd_top.sources


    # Tile through placement; each stage stops on unconstrained endpoints,
    # constraints that match nothing, illegal macros and open supplies.
    # The top's synthesis runs beside the tile's placement, on cores of its own.
    # Timing-driven placement and setup repair are left to full runs, to keep CI short.
    step "qrd_tile flow and qrd_top synthesis" make -j2 THREADS=$THREADS CPUS=$FLOW_CPUS YOSYS_CPUS=$SYNTH_CPUS PLACE_TIMING_DRIVEN=0 REPAIR_SETUP_AT_PLACE=0 qrd_tile-place qrd_top-synth

    # Early sign-off: tile on its placed database, top on its netlist
    step "qrd_tile early" signoff run signoff/qrd_tile.toml --early build/qrd_tile/place.odb
    step "qrd_top early" signoff run signoff/qrd_top.toml --early build/qrd_top/synth.v

    # Floorplan and scan targets, and the same check on a damaged copy
    step "qrd_tile floorplan check" check_floorplan qrd_tile build/qrd_tile/place.odb
    step "floorplan check on a damaged copy" check_fails_on_damage

    # Flow checks after placement, on made-up router reports
    step "flow checks on bad input" taskset -c $FLOW_CPUS openroad -no_init -exit scripts/check_flow_faults.tcl
}

mutant_lane > build/ci/mutants.log 2>&1 &
mutants=$!
taskset -pc $CHECK_CPUS $$ > /dev/null
check_lane
wait $mutants
cat build/ci/mutants.log

passed=$(grep -c "^passed" $results)
failed=$(grep -c "^FAILED" $results)
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
