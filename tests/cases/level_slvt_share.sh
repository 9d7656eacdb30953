#!/bin/sh
# The level figures must refuse a lane layout with every third cell in SLVT.
# flow/flat.mk runs it (flat-refuses) with the lane's inputs and LEVEL_FIGURES set.
set -eu
mkdir -p "$FLAT_CASES"
bad=$FLAT_CASES/lane_slvt.def
log=$FLAT_CASES/lane_slvt.log
awk '/^COMPONENTS / { cells = 1 } /^END COMPONENTS/ { cells = 0 }
     cells && /^ *- / && $3 ~ /_ASAP7_75t_[LR]$/ && ++count % 3 == 0 { sub(/_ASAP7_75t_[LR]$/, "_ASAP7_75t_SL", $3) }
     { print }' "$LEVEL_FILE" > "$bad"

if LEVEL_FILE=$bad $LEVEL_FIGURES > "$log" 2>&1; then
  echo "the level figures passed a lane with a third of its cells in SLVT"
  exit 1
fi
if ! grep -q '^level rse_lane SLVT' "$log"; then
  echo "the level figures failed, but gave no SLVT share:"
  tail -3 "$log"
  exit 1
fi
grep '^level rse_lane SLVT' "$log"
echo "the level figures refused the SLVT share, as it must"
