#!/bin/sh
# Flat timing must refuse a lane SPEF that names a net the lane does not have.
# flow/flat.mk runs it (flat-refuses) with one session's inputs and FLAT_TIMER set.
set -eu
mkdir -p "$FLAT_CASES"
bad=$FLAT_CASES/lane_unknown_net.spef
log=$FLAT_CASES/lane_unknown_net.log
awk '!renamed && /^\*D_NET / { $2 = "no_such_net"; renamed = 1 } { print }' "$FLAT_LANE_SPEF" > "$bad"

if FLAT_LANE_SPEF=$bad FLAT_REPORT=$FLAT_CASES/lane_unknown_net.paths $FLAT_TIMER scripts/flat_timing.tcl > "$log" 2>&1; then
  echo "flat timing passed a lane SPEF with an unknown net"
  exit 1
fi
if ! grep -q 'no net no_such_net' "$log"; then
  echo "flat timing failed, but not on the unknown net:"
  grep '^flat ' "$log" | tail -3
  exit 1
fi
grep '^flat .*failed' "$log"
echo "flat timing refused the unknown net, as it must"
