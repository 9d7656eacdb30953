#!/usr/bin/env bash
# The flat latency run must fail once either bound is one cycle below what the netlists measure.
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
measured=$GATE_BUILD/latency/latency.log
work=$GATE_BUILD/cases/latency_bound

write_back=$(sed -n 's/^FIGURE wb_latency_cycles //p' "$measured" 2>/dev/null)
snoop=$(sed -n 's/^FIGURE snoop_latency_cycles //p' "$measured" 2>/dev/null)
if [ -z "$write_back" ] || [ -z "$snoop" ]; then
  echo "no measured latency in $measured: run the flat latency check first"
  exit 1
fi

output=$(WB_BOUND=$((write_back - 1)) SNOOP_BOUND=$((snoop - 1)) \
  bash "$root/tests/gate/flat_latency.sh" "$work" "$GATE_TOP_NETLIST" "$GATE_LANE_NETLIST" 2>&1)
status=$?
echo "$output" | grep -E '^latency: '
if [ $status -eq 0 ]; then
  echo "the run passed bounds of $((write_back - 1)) and $((snoop - 1)) cycles"
  exit 1
fi
if ! echo "$output" | grep -q "write-back latency $write_back cycles, over" ||
   ! echo "$output" | grep -q "snoop latency $snoop cycles, over"; then
  echo "the run failed, but not on both tightened bounds"
  exit 1
fi
echo "the run refused bounds of $((write_back - 1)) and $((snoop - 1)) cycles, as it must"
