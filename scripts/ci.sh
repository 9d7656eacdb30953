#!/usr/bin/env bash
# CI steps, each counted; the last line is the pass/fail count.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
log_dir=build/ci
mkdir -p "$log_dir"

step() {
    local name=$1
    shift
    local started=$SECONDS
    if "$@" > "$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name ($((SECONDS - started)) s)"
    else
        failed=$((failed + 1))
        echo "FAIL  $name ($((SECONDS - started)) s)"
        tail -25 "$log_dir/$name.log" | sed 's/^/      /'
    fi
}

# Sign-off's own verdict: PASS, OPEN or PARTIAL exit 0, FAIL exits 1.
signoff_step() {
    local name=$1
    shift
    step "$name" signoff run "$@" --out "build/signoff/ci-$name"
    grep -E '^(PASS|FAIL|OPEN|N/A) ' "$log_dir/$name.log" | sed 's/^/      /'
}

# Function: lock, design, bench, mutants and coverage at both levels (coverage from RTL freeze on)
signoff_step top-function signoff/rse_top.toml --only lock,design,bench,mutants,coverage
signoff_step lane-function signoff/rse_lane.toml --only lock,design,bench,mutants,coverage

# Lane through global placement, its floorplan check and equivalence
step lane-place make lane-place
step lane-check make lane-check
step lane-equiv make lane-equiv

# Constraints and taps before routing, at every level
signoff_step lane-early signoff/rse_lane.toml --early build/rse_lane/rse_lane.placed.def
step top-synth make top-synth
signoff_step top-early signoff/rse_top.toml --early build/rse_top/synth/rse_top.v

# Own checks seen to fail on a bad input
step floorplan-check-refuses make lane-check-refuses
step reset-xcheck bash scripts/xcheck_reset.sh

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
