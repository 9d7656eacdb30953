#!/usr/bin/env bash
# Four-state reset check of rse_top (usage: xcheck_reset.sh [SOURCE_ROOT])
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
source_root=$(cd "${1:-$root}" && pwd)
work=${XCHECK_WORK:-$root/build/xcheck}

# The simulator command comes from the tool settings (SIM in tools/tools.mk, or SIM in the
# environment), so this script names no tool. It must run in four states with every register
# starting unknown, and exit non-zero on $error.
sim=${SIM:-}
if [ -z "$sim" ] && [ -f "$root/tools/tools.mk" ]; then
  sim=$(printf 'xcheck-print-sim:\n\t@echo $(SIM)\n' |
        make -s --no-print-directory -C "$root" -f tools/tools.mk -f - xcheck-print-sim 2>/dev/null || true)
fi
if [ -z "$sim" ]; then
  echo "xcheck_reset: FAIL, no simulator command (SIM in tools/tools.mk)" >&2
  exit 1
fi

mkdir -p "$work"
list=$work/xcheck.f
log=$work/xcheck.log

# sources, packages first
{
  echo "$source_root/rtl/rse_pkg.sv"
  find "$source_root/rtl" -name '*_pkg.sv' ! -name rse_pkg.sv | sort
  find "$source_root/models" -name '*.v' | sort
  find "$source_root/rtl" -name '*.sv' ! -name '*_pkg.sv' | sort
  echo "$source_root/tests/xcheck/rse_xcheck_tb.sv"
} > "$list"

# run
set +e
(cd "$work" && timeout 900 $sim -f "$list" --top rse_xcheck_tb --seed 1) > "$log" 2>&1
status=$?
set -e

grep -E '^XCHECK ' "$log" | head -40 || true

# A pass needs the bench's own pass line as well as a clean exit, so a run that stops early
# or never reaches the check fails.
if [ "$status" -eq 0 ] && grep -q '^XCHECK PASS' "$log" && ! grep -q 'XCHECK FAIL' "$log"; then
  echo "xcheck_reset: PASS"
  exit 0
fi
echo "xcheck_reset: FAIL (exit status $status, log $log)"
tail -n 20 "$log"
exit 1
