#!/bin/sh
# The clock arrival report must refuse a top netlist that has lost a lane instance.
# flow/flat.mk runs it (flat-refuses) with one session's inputs and FLAT_TIMER set.
set -eu
mkdir -p "$FLAT_CASES"
bad=$FLAT_CASES/three_lanes.v
log=$FLAT_CASES/three_lanes.log
awk '/^ rse_lane u_lane3 \(/ { skip = 1 } !skip { print } skip && /\);$/ { skip = 0 }' "$FLAT_TOP_NETLIST" > "$bad"

if FLAT_TOP_NETLIST=$bad $FLAT_TIMER scripts/flat_skew.tcl > "$log" 2>&1; then
  echo "the clock arrival report passed a top with three lanes"
  exit 1
fi
if ! grep -q '3 lane instances found' "$log"; then
  echo "the clock arrival report failed, but not on the lane count:"
  grep '^flat ' "$log" | tail -3
  exit 1
fi
grep '^flat .*failed' "$log"
echo "the clock arrival report refused the missing lane, as it must"
