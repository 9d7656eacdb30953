#!/bin/sh
# Verdict on one run of a unit bench: pass, a listed miss, or a label or message that must fail it
# Usage: verdict.sh EXPECT LOG STATUS
expect=$1
log=$2
status=$3

if [ ! -s "$log" ]; then
  echo "FAIL  $log is missing or empty"
  exit 1
fi

if [ "$expect" = pass ]; then
  if [ "$status" -eq 0 ] && [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)" = "BENCH PASS" ]; then
    echo "PASS  $log"
    exit 0
  fi
  echo "FAIL  $log (exit status $status)"
  grep -E 'ERROR|BENCH' "$log" | head -5 | sed 's/^/      /'
  exit 1
fi

# A listed miss must still fail. Once it passes, it comes off the list.
if [ "$expect" = miss ]; then
  if [ "$status" -eq 0 ] && [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)" = "BENCH PASS" ]; then
    echo "FAIL  $log: a listed miss now passes"
    exit 1
  fi
  if ! grep -q '^BENCH FAIL' "$log"; then
    echo "FAIL  $log: the run ended without a verdict (exit status $status)"
    exit 1
  fi
  echo "MISS  $log (listed)"
  grep -E '^FIGURE|ERROR' "$log" | head -3 | sed 's/^/      /'
  exit 0
fi

# A bad input must end the run with a failure that names the assertion.
if [ "$status" -eq 0 ] && ! grep -q '^BENCH FAIL' "$log"; then
  echo "FAIL  $log: the run passed, $expect never fired"
  exit 1
fi
if ! grep -q "$expect" "$log"; then
  echo "FAIL  $log: the run failed without $expect"
  grep -E 'ERROR|BENCH' "$log" | head -5 | sed 's/^/      /'
  exit 1
fi
echo "PASS  $log: failed on $expect"
