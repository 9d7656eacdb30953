#!/usr/bin/env bash
# The shift must refuse a chain expected one flop longer, and a chain expected inverted, than
# the netlists hold.
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
traced=$GATE_BUILD/scan/rse_scan_chains_pkg.sv
work=$GATE_BUILD/cases/scan_expected
mkdir -p "$work"

if [ ! -f "$traced" ]; then
  echo "no traced chains in $traced: run the scan shift check first"
  exit 1
fi
python3 - "$traced" "$work/rse_scan_chains_pkg.sv" <<'PY' || exit 1
import re, sys
text = open(sys.argv[1]).read()
def edit(name, chain, change):
    global text
    match = re.search(name + r" \[CHAINS\] = '\{([^}]*)\}", text)
    values = [value.strip() for value in match.group(1).split(",")]
    values[chain] = change(values[chain])
    text = text[:match.start(1)] + ", ".join(values) + text[match.end(1):]
edit("CHAIN_LENGTH", 5, lambda value: str(int(value) + 1))
edit("CHAIN_INVERTED", 70, lambda value: str(1 - int(value)))
open(sys.argv[2], "w").write(text)
PY

output=$(CHAINS_PACKAGE=$work/rse_scan_chains_pkg.sv bash "$root/tests/gate/scan_shift.sh" "$work" \
  "$GATE_TOP_NETLIST" "$GATE_LANE_NETLIST" "$GATE_TOP_STITCHING" "$GATE_LANE_STITCHING" 2>&1)
status=$?
echo "$output" | grep -E '^chain (5|70): scan_in|scan_shift: FAIL'
wrong=$(echo "$output" | grep -c '^chain [0-9]*: scan_in.* [1-9][0-9]* wrong')
if [ $status -eq 0 ] || [ "$wrong" -ne 2 ] ||
   ! echo "$output" | grep -q '^chain 5: scan_in.* [1-9][0-9]* wrong' ||
   ! echo "$output" | grep -q '^chain 70: scan_in.* [1-9][0-9]* wrong'; then
  echo "the shift did not refuse exactly chains 5 and 70"
  exit 1
fi
echo "the shift refused the longer chain 5 and the inverted chain 70, as it must"
