#!/usr/bin/env bash
# Latency run of the top-level bench on the routed netlists of the top and its four lanes
# Usage: flat_latency.sh WORK TOP_NETLIST LANE_NETLIST, with SIM, KIT_MODELS, WB_BOUND and
# SNOOP_BOUND in the environment
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$1
top_netlist=$2
lane_netlist=$3
seed=${SEED:-1}

if [ -z "${SIM:-}" ]; then
  echo "flat_latency: FAIL, no simulator command (SIM)"
  exit 1
fi
for input in "$top_netlist" "$lane_netlist" "$KIT_MODELS"; do
  if [ ! -e "$input" ]; then
    echo "flat_latency: FAIL, $input is missing"
    exit 1
  fi
done
mkdir -p "$work"
top_netlist=$(realpath "$top_netlist")
lane_netlist=$(realpath "$lane_netlist")

# cell models, then the netlists under the bench
python3 "$root/tests/gate/cell_library.py" --kit "$KIT_MODELS" --netlist "$top_netlist" --netlist "$lane_netlist" \
  --own "$root/models/ICGx1_ASAP7_75t_R.v" --out "$work/cells.v"

{
  echo "$root/rtl/rse_pkg.sv"
  ls "$root"/models/*.v
  echo "$work/cells.v"
  echo "$lane_netlist"
  echo "$top_netlist"
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' \
    "$root/designs/rse_top.json" | sed "s|^|$root/|"
} > "$work/flat.f"

# run
log=$work/latency.log
start=$(date +%s)
set +e
(cd "$work" && timeout 1800 $SIM -f flat.f --top rse_tb --seed "$seed" +test=latency) > "$log" 2>&1
status=$?
set -e
echo "flat_latency: simulation exit status $status after $(( $(date +%s) - start )) s, log $log"
grep -E '^(lane [0-9]|FIGURE)' "$log" || true

if ! python3 "$root/tests/gate/latency_verdict.py" "$log" --write-back "$WB_BOUND" --snoop "$SNOOP_BOUND"; then
  tail -n 5 "$log"
  exit 1
fi
if [ "$status" -ne 0 ]; then
  echo "flat_latency: FAIL, the simulator exited with $status"
  exit 1
fi
