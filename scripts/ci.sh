#!/usr/bin/env bash
# Continuous integration checks

set -uo pipefail
cd "$(dirname "$0")/.."

JOBS=${JOBS:-4}
FLOW_CORES=${FLOW_CORES:-8}
passed=0
failed=0
failures=""

# Run one step, count it, keep going
step() {
    local name="$1"
    shift
    echo
    echo "== $name"
    local started=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "== $name: ok ($((SECONDS - started)) s)"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "== $name: FAILED ($((SECONDS - started)) s)"
    fi
}

# Function checks of one level, in its own output folder
function_checks() {
    signoff run "signoff/$1.toml" -j "$JOBS" --only "$CHECKS" --out "build/ci/$1-function"
}

# Early constraint checks of one level on the given database or netlist
early_checks() {
    signoff run "signoff/$1.toml" -j "$JOBS" --early "$2" --out "build/ci/$1-early"
}

CHECKS=${CHECKS:-lock,design,bench,mutants}

step "locked limits" signoff lock
for level in achillea_hpu probe_lane insert_engine; do
    step "$level function" function_checks "$level"
done

step "probe_lane flow to global placement" make probe_lane-place NUM_CORES="$FLOW_CORES"
step "probe_lane floorplan and scan targets" make -f flow/flow.mk LEVEL=probe_lane NUM_CORES="$FLOW_CORES" check-floorplan
step "floorplan check fails on a bad lane" make -f flow/flow.mk flow-check-bad
step "insert_engine synthesis" make insert_engine-synth NUM_CORES="$FLOW_CORES"
step "achillea_hpu synthesis" make achillea_hpu-synth NUM_CORES="$FLOW_CORES"

step "probe_lane early" early_checks probe_lane build/probe_lane/place.odb
step "insert_engine early" early_checks insert_engine build/insert_engine/synth.v
step "achillea_hpu early" early_checks achillea_hpu build/achillea_hpu/synth.v

echo
[ -n "$failures" ] && echo "failed steps:$failures"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
