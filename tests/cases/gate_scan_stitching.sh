#!/usr/bin/env bash
# The chain tracer must refuse a chain that differs from its stitching report, and a chain over
# the length limit.
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$GATE_BUILD/cases/scan_stitching
mkdir -p "$work"
failed=0

# the lane's chain from scan_in[7] reported one flop short
awk '/^chain /{chain=$3} !(chain=="scan_in[7]" && /^  / && ++count==50)' "$GATE_LANE_STITCHING" > "$work/lane_chains.txt"
output=$(bash "$root/tests/gate/scan_shift.sh" "$work" "$GATE_TOP_NETLIST" "$GATE_LANE_NETLIST" \
  "$GATE_TOP_STITCHING" "$work/lane_chains.txt" 2>&1)
status=$?
echo "$output" | grep -m2 'u_lane0/scan_in\[7\]'
if [ $status -eq 0 ] || ! echo "$output" | grep -q 'entered by u_lane0/scan_in\[7\], the stitching of rse_lane lists'; then
  echo "the tracer did not refuse the shortened stitching report"
  failed=1
fi

# a limit one below the longest chain
longest=$(sed -n 's/.*LONGEST = \([0-9]*\);/\1/p' "$GATE_BUILD/scan/rse_scan_chains_pkg.sv" 2>/dev/null)
if [ -z "$longest" ]; then
  echo "no traced chains: run the scan shift check first"
  exit 1
fi
output=$(SCAN_LIMIT=$((longest - 1)) bash "$root/tests/gate/scan_shift.sh" "$work" "$GATE_TOP_NETLIST" "$GATE_LANE_NETLIST" \
  "$GATE_TOP_STITCHING" "$GATE_LANE_STITCHING" 2>&1)
status=$?
echo "$output" | grep -m2 'over the limit'
if [ $status -eq 0 ] || ! echo "$output" | grep -q "$longest flops, over the limit of $((longest - 1))"; then
  echo "the tracer did not refuse chains over a limit of $((longest - 1))"
  failed=1
fi

[ $failed -eq 0 ] && echo "the tracer refused the shortened report and the lower limit, as it must"
exit $failed
