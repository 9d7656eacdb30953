#!/usr/bin/env bash
# Scan shift through every chain of the routed top and lanes
# Usage: scan_shift.sh WORK TOP_NETLIST LANE_NETLIST TOP_STITCHING LANE_STITCHING, with SIM,
# KIT_MODELS and SCAN_LIMIT in the environment. CHAINS_PACKAGE, if set, takes the place of
# the traced chains.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$1
top_netlist=$2
lane_netlist=$3

if [ -z "${SIM:-}" ]; then
  echo "scan_shift: FAIL, no simulator command (SIM)"
  exit 1
fi
for input in "$top_netlist" "$lane_netlist" "$4" "$5" "$KIT_MODELS"; do
  if [ ! -e "$input" ]; then
    echo "scan_shift: FAIL, $input is missing"
    exit 1
  fi
done
mkdir -p "$work"
top_netlist=$(realpath "$top_netlist")
lane_netlist=$(realpath "$lane_netlist")

# chains from scan_in to scan_out, against the stitching reports
package=${CHAINS_PACKAGE:-$work/rse_scan_chains_pkg.sv}
if [ -z "${CHAINS_PACKAGE:-}" ]; then
  rm -f "$package"
  if ! python3 "$root/tests/gate/trace_chains.py" --netlist "$top_netlist" --netlist "$lane_netlist" \
       --stitching "rse_top=$4" --stitching "rse_lane=$5" --limit "$SCAN_LIMIT" \
       --report "$work/chains.txt" --package "$package"; then
    echo "scan_shift: FAIL, the chains do not trace as stitched"
    exit 1
  fi
fi
chains=$(sed -n 's/.*CHAINS = \([0-9]*\);/\1/p' "$package")

# cell models, then the netlists under the shift bench
python3 "$root/tests/gate/cell_library.py" --kit "$KIT_MODELS" --netlist "$top_netlist" --netlist "$lane_netlist" \
  --own "$root/models/ICGx1_ASAP7_75t_R.v" --out "$work/cells.v"

{
  echo "$root/rtl/rse_pkg.sv"
  echo "$package"
  ls "$root"/models/*.v
  echo "$work/cells.v"
  echo "$lane_netlist"
  echo "$top_netlist"
  echo "$root/tests/gate/rse_scan_tb.sv"
} > "$work/shift.f"

# run
log=$work/shift.log
start=$(date +%s)
set +e
(cd "$work" && timeout 1800 $SIM -f shift.f --top rse_scan_tb --seed 1) > "$log" 2>&1
status=$?
set -e
echo "scan_shift: simulation exit status $status after $(( $(date +%s) - start )) s, log $log"

# Each chain must report, so a run that stops early fails.
reported=$(grep -c '^chain [0-9]*: scan_in' "$log" || true)
grep -E '^chain [0-9]+: scan_out|wrong|SCAN' "$log" | grep -v ' 0 wrong, 0 unknown$' | head -40 || true
if [ "$status" -eq 0 ] && [ "$reported" = "$chains" ] && [ "$(grep -v '^\s*$' "$log" | tail -n 1)" = "SCAN PASS" ]; then
  echo "scan_shift: PASS, $chains chains shift as traced"
  exit 0
fi
echo "scan_shift: FAIL ($reported of $chains chains reported, exit status $status)"
tail -n 5 "$log"
exit 1
