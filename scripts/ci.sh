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

# FUNCTION
step tile_function signoff run signoff/cpr_tile.toml --only lock,design,bench,mutants,coverage --out "$LOGS/tile_function" -j 8
step top_function signoff run signoff/cpr.toml --only lock,design,bench,mutants,coverage --out "$LOGS/top_function" -j 8

# TILE FLOW THROUGH PLACEMENT
step tile_place make place-tile
step tile_flow_checks make check-flow-tile
step tile_equivalence make lec-tile
step tile_floorplan make check-place-tile

# OWN CHECKS ON BAD INPUTS
step own_checks make test-checks

# EARLY SIGN-OFF OF EVERY LEVEL
step tile_early signoff run signoff/cpr_tile.toml --early build/cpr_tile/place/cpr_tile.def --out "$LOGS/tile_early" -j 4
step top_synthesis make synth-top
step macro_views make macro-views
step top_early signoff run signoff/cpr.toml --early build/cpr/synth/cpr.v --out "$LOGS/top_early" -j 4

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
