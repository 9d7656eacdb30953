#!/bin/sh
# The floorplan check must refuse a lane whose in_valid pin sits on the west edge.
# Usage: tests/cases/lane_pin_west.sh PLACED.def LEF...
set -eu
placed=$1
shift
moved=$(dirname "$placed")/rse_lane.pin_west.def

python3 - "$placed" "$moved" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
pattern = r"(- in_valid \+ NET in_valid .*?\+ (?:PLACED|FIXED) \( )(\d+) (\d+)( \))"
moved, count = re.subn(pattern, lambda m: m.group(1) + "100 " + m.group(3) + m.group(4), text, count=1, flags=re.S)
assert count == 1, "in_valid not found"
open(sys.argv[2], "w").write(moved)
PY

lefs=""
for lef in "$@"; do
  lefs="$lefs --lef $lef"
done
if python3 scripts/check_floorplan.py "$moved" --config flow/lane/config.mk $lefs; then
  echo "the check passed a pin on the west edge"
  exit 1
fi
echo "the check refused the moved pin, as it must"
