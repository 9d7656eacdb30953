#!/usr/bin/env bash
# The scan shift check must refuse a lane netlist in which one chain link is cut.
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$GATE_BUILD/cases/scan_cut
mkdir -p "$work"

# The SI pin of the hundredth flop of the lane's chain from scan_in[3] goes to a net of its own.
python3 - "$GATE_LANE_STITCHING" "$GATE_LANE_NETLIST" "$work/rse_lane.cut.v" <<'PY' || exit 1
import re, sys
flops, chain = [], None
for line in open(sys.argv[1]):
    if line.startswith("chain "):
        chain = line.split()[2]
    elif line.startswith("  ") and chain == "scan_in[3]":
        flops.append(line.strip().replace("\\", ""))
name = flops[99]
text = open(sys.argv[2]).read()
token = name if re.fullmatch(r"\w+", name) else "\\" + name
pattern = r"(\s" + re.escape(token) + r" +\(.*?\.SI\()[^)]*(\))"
text, count = re.subn(pattern, r"\1scan_cut_link\2", text, count=1, flags=re.S)
if count != 1:
    sys.exit(f"flop {name} not found")
open(sys.argv[3], "w").write(text)
print(f"cut the link into {name}")
PY

output=$(bash "$root/tests/gate/scan_shift.sh" "$work" "$GATE_TOP_NETLIST" "$work/rse_lane.cut.v" \
  "$GATE_TOP_STITCHING" "$GATE_LANE_STITCHING" 2>&1)
status=$?
echo "$output" | grep -E 'scan_in\[3\]|scan_shift: FAIL' | head -5
if [ $status -eq 0 ] || ! echo "$output" | grep -q 'scan_in\[3\]: chain not traced'; then
  echo "the check did not refuse the cut chain"
  exit 1
fi
echo "the check refused the cut chain, as it must"
