#!/bin/sh
# Flat timing must refuse constraints that leave the outputs without a delay.
# flow/flat.mk runs it (flat-refuses) with one session's inputs and FLAT_TIMER set.
set -eu
mkdir -p "$FLAT_CASES"
bad=$FLAT_CASES/no_output_delay.sdc
log=$FLAT_CASES/no_output_delay.log
grep -v '^set_output_delay' "$FLAT_SDC" > "$bad"

if FLAT_SDC=$bad FLAT_REPORT=$FLAT_CASES/no_output_delay.paths $FLAT_TIMER scripts/flat_timing.tcl > "$log" 2>&1; then
  echo "flat timing passed outputs without a delay"
  exit 1
fi
if ! grep -Eq '^flat .* unconstrained endpoints [1-9]' "$log"; then
  echo "flat timing failed, but found no unconstrained endpoint:"
  grep '^flat ' "$log" | tail -3
  exit 1
fi
grep '^flat .* unconstrained endpoints' "$log"
echo "flat timing refused the unconstrained outputs, as it must"
