#!/usr/bin/env bash
# The shift itself must fail on a top netlist in which one flop's scan enable is tied low,
# although its chain still traces.
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$GATE_BUILD/cases/scan_enable
mkdir -p "$work"

# the two hundredth flop of the spine's chain from scan_in[70]
python3 - "$GATE_TOP_STITCHING" "$GATE_TOP_NETLIST" "$work/rse_top.enable.v" <<'PY' || exit 1
import re, sys
flops, chain = [], None
for line in open(sys.argv[1]):
    if line.startswith("chain "):
        chain = line.split()[2]
    elif line.startswith("  ") and chain == "scan_in[70]":
        flops.append(line.strip().replace("\\", ""))
name = flops[199]
text = open(sys.argv[2]).read()
token = name if re.fullmatch(r"\w+", name) else "\\" + name
pattern = r"(\s" + re.escape(token) + r" +\(.*?\.SE\()[^)]*(\))"
text, count = re.subn(pattern, r"\g<1>1'b0\2", text, count=1, flags=re.S)
if count != 1:
    sys.exit(f"flop {name} not found")
open(sys.argv[3], "w").write(text)
print(f"tied the scan enable of {name} low")
PY

output=$(bash "$root/tests/gate/scan_shift.sh" "$work" "$work/rse_top.enable.v" "$GATE_LANE_NETLIST" \
  "$GATE_TOP_STITCHING" "$GATE_LANE_STITCHING" 2>&1)
status=$?
echo "$output" | grep -E '^trace_chains|chain 70|scan_shift: FAIL' | head -6
if [ $status -eq 0 ] || ! echo "$output" | grep -q '^trace_chains: 88 chains' ||
   ! echo "$output" | grep -q '^chain 70: scan_in\[70\] .* [1-9][0-9]* \(wrong\|unknown\)'; then
  echo "the shift did not refuse chain 70 with a flop out of shift"
  exit 1
fi
echo "the shift refused chain 70 with a flop out of shift, as it must"
