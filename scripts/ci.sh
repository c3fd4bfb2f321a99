#!/usr/bin/env bash
# Runs every CI step, keeps going past a failure, and ends with the count of passed and failed steps.
set -uo pipefail
cd "$(dirname "$0")/.."

LOGS=build/ci
mkdir -p "$LOGS"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$LOGS/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name ($((SECONDS - start)) s), last lines of $LOGS/$name.log:"
        tail -n 15 "$LOGS/$name.log" | sed 's/^/    /'
    fi
}

# LANES
# Three independent lanes run side by side, at thread counts that together stay within the machine's
# 15 cores. Each lane runs its steps in order and writes its verdicts to a file of its own.
function_lane() {
    step top_function signoff run signoff/cpr.toml --only lock,design,bench,mutants,coverage --out "$LOGS/top_function" -j 6
}

tile_lane() {
    step tile_place make place-tile
    step tile_flow_checks make check-flow-tile
    step tile_equivalence make lec-tile
    step tile_floorplan make check-place-tile
    step tile_early signoff run signoff/cpr_tile.toml --early build/cpr_tile/place/cpr_tile.def --out "$LOGS/tile_early" -j 4
    step eco_sources make eco-sources
    step eco_function signoff run signoff/cpr_eco.toml --only design,bench --out "$LOGS/eco_function" -j 4
}

other_lane() {
    step tile_function signoff run signoff/cpr_tile.toml --only lock,design,bench,mutants,coverage --out "$LOGS/tile_function" -j 4
    step own_checks make test-checks
    step cdc_bench make sim-cdc
    step bound_checks make sim-bound
    step top_synthesis make synth-top
    step macro_views make macro-views
    step top_early signoff run signoff/cpr.toml --early build/cpr/synth/cpr.v --out "$LOGS/top_early" -j 4
}

run_lane() {
    local lane=$1
    passed=0
    failed=0
    failures=()
    "$lane" > "$LOGS/$lane.out"
    echo "$passed $failed ${failures[*]:-}" > "$LOGS/$lane.count"
}

for lane in function_lane tile_lane other_lane; do
    run_lane "$lane" &
done
wait

# VERDICT
passed=0
failed=0
failures=()
for lane in function_lane tile_lane other_lane; do
    cat "$LOGS/$lane.out"
    if [ ! -s "$LOGS/$lane.count" ]; then
        failed=$((failed + 1))
        failures+=("$lane")
        echo "FAIL $lane: no verdict"
        continue
    fi
    read -r lane_passed lane_failed lane_failures < "$LOGS/$lane.count"
    passed=$((passed + lane_passed))
    failed=$((failed + lane_failed))
    failures+=($lane_failures)
done

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 15 ]
