#!/usr/bin/env bash
# The latency verdict must refuse a log that lacks a lane, a measurement or the bench's pass.
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
measured=$GATE_BUILD/latency/latency.log
work=$GATE_BUILD/cases/latency_log
mkdir -p "$work"

if ! python3 "$root/tests/gate/latency_verdict.py" "$measured" --write-back "$WB_BOUND" --snoop "$SNOOP_BOUND" > /dev/null; then
  echo "the measured log $measured does not pass to begin with: run the flat latency check first"
  exit 1
fi

# each edit of the measured log, and the reason it must be refused
edits=(
  '/^lane 2:/d|no latency line'
  's/^\(lane 1: write-back latency [0-9]* cycles over\) [0-9]* lines/\1 0 lines/|no write-back measured'
  's/^\(lane 3: .*snoop latency [0-9]* cycles over\) [0-9]* snoops/\1 0 snoops/|no snoop measured'
  's/^BENCH PASS$/BENCH FAIL (1 errors)/|did not end with BENCH PASS'
  '/^BENCH PASS$/d|did not end with BENCH PASS'
)
failed=0
for item in "${edits[@]}"; do
  edit=${item%%|*}
  reason=${item#*|}
  sed "$edit" "$measured" > "$work/edited.log"
  if python3 "$root/tests/gate/latency_verdict.py" "$work/edited.log" --write-back "$WB_BOUND" --snoop "$SNOOP_BOUND" > "$work/verdict.txt"; then
    echo "passed a log edited by '$edit'"
    failed=1
  elif ! grep -q "$reason" "$work/verdict.txt"; then
    echo "refused a log edited by '$edit', but not for: $reason"
    failed=1
  else
    echo "refused ($reason): $(grep -m1 "$reason" "$work/verdict.txt")"
  fi
done
[ $failed -eq 0 ] && echo "the verdict refused every edited log, as it must"
exit $failed
