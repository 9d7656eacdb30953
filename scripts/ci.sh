#!/usr/bin/env bash
# CI steps, each counted; the last line is the pass/fail count.
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
rm -rf "$log_dir"
mkdir -p "$log_dir"

# Each step leaves its verdict in a file of its own, since the steps run in two streams.
step() {
    local name=$1
    shift
    local started=$SECONDS
    if "$@" > "$log_dir/$name.log" 2>&1; then
        echo "PASS  $name ($((SECONDS - started)) s)" > "$log_dir/$name.verdict"
    else
        {
            echo "FAIL  $name ($((SECONDS - started)) s)"
            tail -25 "$log_dir/$name.log" | sed 's/^/      /'
        } > "$log_dir/$name.verdict"
    fi
}

# Sign-off's own verdict: PASS, OPEN or PARTIAL exit 0, FAIL exits 1.
signoff_step() {
    local name=$1
    shift
    step "$name" signoff run "$@" --out "build/signoff/ci-$name"
    grep -E '^(PASS|FAIL|OPEN|N/A) ' "$log_dir/$name.log" | sed 's/^/      /' >> "$log_dir/$name.verdict"
}

# Lane stream: function checks, the lane through global placement with its floorplan check and
# equivalence, its constraints and taps before routing, and the own checks seen to fail on a bad
# input
lane_stream() {
    signoff_step lane-function signoff/rse_lane.toml --only lock,design,bench,mutants,coverage
    step lane-place make lane-place
    step lane-check make lane-check
    step lane-equiv make lane-equiv
    signoff_step lane-early signoff/rse_lane.toml --early build/rse_lane/rse_lane.placed.def
    step floorplan-check-refuses make lane-check-refuses
    step reset-xcheck bash scripts/xcheck_reset.sh
    step lane-bench make lane-bench
}

# Top stream: function checks, then synthesis and its constraints. Synthesis reads an abstract
# made from the placed lane, so it waits for the lane stream's placement.
top_stream() {
    signoff_step top-function signoff/rse_top.toml --only lock,design,bench,mutants,coverage
    while [ ! -e "$log_dir/lane-place.verdict" ]; do
        sleep 5
    done
    step top-synth make top-synth
    signoff_step top-early signoff/rse_top.toml --early build/rse_top/synth/rse_top.v
    step fabric-check make fabric-check
    step top-bench-decoders make top-bench-decoders
    step top-bench-lock-slots make top-bench-lock-slots
}

lane_stream &
top_stream &
wait

steps=(top-function lane-function lane-place lane-check lane-equiv lane-early top-synth top-early
    floorplan-check-refuses reset-xcheck lane-bench fabric-check top-bench-decoders top-bench-lock-slots)
passed=0
failed=0
for name in "${steps[@]}"; do
    if [ ! -e "$log_dir/$name.verdict" ]; then
        echo "FAIL  $name (no verdict)"
        failed=$((failed + 1))
        continue
    fi
    cat "$log_dir/$name.verdict"
    if head -1 "$log_dir/$name.verdict" | grep -q '^PASS  '; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
