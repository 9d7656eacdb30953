#!/bin/sh
# Extraction must refuse a lane layout cut off in its nets.
# flow/flat.mk runs it (flat-refuses) with the lane's extraction inputs and FLAT_EXTRACT set.
set -eu
mkdir -p "$FLAT_CASES"
bad=$FLAT_CASES/lane_truncated.def
log=$FLAT_CASES/lane_truncated.log
awk '/^NETS / { nets = 1 } nets && ++count > 1000 { exit } { print }' "$FLAT_DEF" > "$bad"

if FLAT_DEF=$bad FLAT_SPEF=$FLAT_CASES/lane_truncated.spef $FLAT_EXTRACT scripts/flat_extract.tcl > "$log" 2>&1; then
  echo "extraction passed a lane layout cut off in its nets"
  exit 1
fi
tail -2 "$log"
echo "extraction refused the truncated layout, as it must"
