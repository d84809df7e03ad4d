#!/usr/bin/env bash
# Lock protocol model runs

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${MODEL_OUT:-$root/build/murphi}
threads=${MODEL_THREADS:-2}
limit_seconds=300
failures=0

# Check the tools
for tool in rumur cc timeout; do
    if ! command -v "$tool" > /dev/null; then
        echo "model: $tool not found (install the rumur package)" >&2
        exit 1
    fi
done
mkdir -p "$out"

# Build and run one configuration
# Usage: run NAME MODEL EXPECT [CONSTANT...]
# EXPECT is "pass" or the message that the run must report. Each CONSTANT
# is a design rule or check of the model that is set false for this run.
# An argument that starts with -- is passed to rumur instead.
run() {
    local name=$1
    local model=$2
    local expect=$3
    shift 3
    local source=$out/$name.m
    local log=$out/$name.log
    local status=0
    local start
    local seconds
    local options=()

    cp "$root/formal/$model.m" "$source"
    for constant in "$@"; do
        if [[ $constant == --* ]]; then
            options+=("$constant")
            continue
        fi
        if ! grep -q "^  $constant: true;" "$source"; then
            echo "model: $name: constant $constant not found in $model.m" >&2
            failures=$((failures + 1))
            return
        fi
        sed -i "s/^  $constant: true;/  $constant: false;/" "$source"
    done

    echo "model: $name: generating and compiling"
    if ! rumur --quiet --pack-state off --threads "$threads" "${options[@]}" --output "$out/$name.c" "$source" \
        || ! cc -O3 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread; then
        echo "model: $name: FAIL (build)" >&2
        failures=$((failures + 1))
        return
    fi

    echo "model: $name: checking (limit ${limit_seconds} s)"
    start=$(date +%s)
    timeout "$limit_seconds" "$out/$name" > "$log" 2>&1 || status=$?
    seconds=$(( $(date +%s) - start ))
    local states
    states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$log" | tail -n 1 || true)

    if [ "$status" -eq 124 ]; then
        echo "model: $name: FAIL (over ${limit_seconds} s)" >&2
        failures=$((failures + 1))
    elif [ "$expect" = pass ]; then
        if [ "$status" -eq 0 ] && grep -q "No error found" "$log"; then
            echo "model: $name: pass, $states in $seconds s"
        else
            echo "model: $name: FAIL (exit $status), see $log" >&2
            grep -m 1 -E 'failed|error|deadlock' "$log" >&2 || true
            failures=$((failures + 1))
        fi
    else
        if [ "$status" -ne 0 ] && grep -q "error(s) found" "$log" && grep -qF "$expect" "$log"; then
            echo "model: $name: violation found as expected ($expect), $states in $seconds s"
        else
            echo "model: $name: FAIL, expected \"$expect\" (exit $status), see $log" >&2
            failures=$((failures + 1))
        fi
    fi
}

# Check the design rules
run lock_messages lock_messages pass
run lock_stage lock_stage pass

# Remove one rule at a time and expect the checks to fire
run lock_stage_no_older_check lock_stage \
    "wait-buffer entry overtook an older one on its bucket" OLDER_WAIT_CHECK
run lock_stage_no_older_check_unordered lock_stage \
    'invariant "one owner per bucket" failed' OLDER_WAIT_CHECK ORDER_CHECK
run lock_stage_no_older_check_bypass lock_stage \
    "waiting request bypassed too often" OLDER_WAIT_CHECK ORDER_CHECK MASK_OLDER_SETS_ONLY
run lock_stage_chain_not_first lock_stage \
    'invariant "one owner per bucket" failed' CHAIN_FIRST
run lock_stage_new_with_dispatch lock_stage \
    'invariant "one owner per bucket" failed' NEW_ONLY_WHEN_IDLE
run lock_stage_mask_kept lock_stage \
    "deadlock" MASK_CLEARS
run lock_stage_mask_kept_live lock_stage \
    'liveness property "every waiting request is dispatched" violated' MASK_CLEARS --deadlock-detection=off
run lock_messages_no_older_check lock_messages \
    "waiting request bypassed too often" OLDER_WAIT_CHECK
run lock_messages_release_when_queued lock_messages \
    "response overtook an older request on its key" RELEASE_AFTER_TAKEN
run lock_messages_handoff_early lock_messages \
    "response overtook an older request on its key" HANDOFF_AFTER_RESULTS
run lock_messages_release_before_writes lock_messages \
    'invariant "no key lost" failed' RELEASE_AFTER_WRITES

if [ "$failures" -ne 0 ]; then
    echo "model: $failures run(s) failed" >&2
    exit 1
fi
echo "model: all runs as expected"
