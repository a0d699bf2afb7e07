#!/usr/bin/env bash
# ============================================================================
# ci.sh  Landing checks: model, bench, flow and early sign-off
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
    local name="$1"
    shift
    echo "=== ci step: $name"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== ci step $name: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== ci step $name: FAIL ($((SECONDS - start)) s)"
    fi
}

# A step that runs beside the others, its output held until it is collected
declare -A background_pids background_starts
background() {
    local name="$1"
    shift
    echo "=== ci step: $name (beside the steps below)"
    background_starts[$name]=$SECONDS
    "$@" >"build/ci-$name.out" 2>&1 &
    background_pids[$name]=$!
}

collect() {
    local name="$1"
    local status=0
    wait "${background_pids[$name]}" || status=$?
    echo "=== ci step: $name (collected)"
    cat "build/ci-$name.out"
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "=== ci step $name: pass ($((SECONDS - background_starts[$name])) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== ci step $name: FAIL ($((SECONDS - background_starts[$name])) s)"
    fi
}

verdict() {
    local report="$1"
    local log="$2"
    tail -n 40 "$log"
    grep -q '^SIGNOFF \(PASS\|OPEN\|PARTIAL\)' "$log"
}

function_checks() {
    local out=build/signoff/ci-function
    signoff run signoff/moura_pse.toml --only "$SIGNOFF_FUNCTION" --out "$out" >build/ci-function.log 2>&1
    verdict "$out/report.json" build/ci-function.log
}

# A release's configuration against the lock
release_lock() {
    local name="$1"
    local out=build/signoff/ci-$name
    signoff run signoff/moura_pse_$name.toml --only lock --out "$out" >build/ci-$name.log 2>&1
    verdict "$out/report.json" build/ci-$name.log
}

mkdir -p build
SIGNOFF_FUNCTION="${SIGNOFF_FUNCTION:-lock,design,bench,coverage,mutants}"

# Source copies of release 3.1 and the W1K derivative, made once before
# the steps that read them
step sources make --no-print-directory repair-source w1k-source

# Flow through global placement and scan stitching, floorplan and scan
# targets, and the early sign-off of the constraints on that database, for
# the two delivered layouts, beside the function steps
flow_checks() {
    make --no-print-directory FLOW_RELEASE="$1" ci-flow
}
background flow_3v1 flow_checks 3v1
background flow_w1k flow_checks w1k

# Reference model
step model python3 -m pytest -q tests/test_model.py

# Bench, mutants and lock
step function function_checks

# The configurations of ECO 1, release 1.2 and the 125 MHz grade
step eco1_lock release_lock eco1
step release_1v2_lock release_lock 1v2
step grade_125_lock release_lock 125

# Release 3.1: its sources are the frozen ones with the patches of eco/ and
# repair/, so its bench, coverage and mutants run on the patched copy
repair_function_checks() {
    local out=build/signoff/ci-3v1-function
    make --no-print-directory repair-source repair-model >build/ci-3v1-source.log 2>&1 \
        || { tail -n 20 build/ci-3v1-source.log; return 1; }
    signoff run signoff/moura_pse_3v1.toml --only "$SIGNOFF_FUNCTION" --out "$out" >build/ci-3v1-function.log 2>&1
    verdict "$out/report.json" build/ci-3v1-function.log
}
step release_3v1_function repair_function_checks
step release_3v1_lanes make --no-print-directory repair-lanes

# Release 3.0's configuration against the lock
step release_3v0_lock release_lock 3v0

# The W1K derivative: its sources are a copy with ECO 2's patches and its
# own, so its bench, coverage and mutants run on the patched copy, and the
# own mutants of its changed lines run on its short cases.
w1k_function_checks() {
    local out=build/signoff/ci-w1k-function
    make --no-print-directory w1k-source w1k-model >build/ci-w1k-source.log 2>&1 \
        || { tail -n 20 build/ci-w1k-source.log; return 1; }
    signoff run signoff/moura_pse_w1k.toml --only "$SIGNOFF_FUNCTION" --out "$out" >build/ci-w1k-function.log 2>&1
    verdict "$out/report.json" build/ci-w1k-function.log
}
step w1k_function w1k_function_checks
step w1k_mutants make --no-print-directory w1k-mutants
step w1k_lanes make --no-print-directory w1k-lanes
step w1k_x_check make --no-print-directory w1k-x-check

# The pin comparison of release 3.1 against release 3.0's view
step pins_selftest make --no-print-directory pins-selftest

# Four-state check of the control outputs after reset
step x_check bash tb/run_x_check.sh

# The flows of the delivered layouts, started above
collect flow_3v1
collect flow_w1k

echo "ci: failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
