#!/usr/bin/env bash
set -uo pipefail

# a step that prepares a bench stays silent unless it fails; a bench prints its verdict line
step=""
if [ "$1" = "--step" ]; then
  step="$2"
  shift 2
fi
name="$1"
log="$2"
limit="$3"
shift 3
mkdir -p "$(dirname "$log")"

start=$(date +%s)
timeout "$limit" "$@" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

if [ -n "$step" ]; then
  if [ "$status" -eq 0 ]; then
    exit 0
  fi
  tail -n 15 "$log" >&2
  if [ "$status" -eq 124 ]; then
    echo "$name: FAIL $step timed out after $limit s (log $log)"
  else
    echo "$name: FAIL $step failed with exit $status (log $log)"
  fi
  exit 1
fi

verdict=$(grep -E "^$name: (PASS|FAIL)" "$log" | tail -n 1)
if [ "$status" -eq 0 ] && [[ "$verdict" == "$name: PASS"* ]] && ! grep -q "^$name: FAIL" "$log"; then
  echo "$verdict, $seconds s"
  exit 0
fi
grep -E "^$name: error" "$log" | head -n 10
if [ "$status" -eq 124 ]; then
  echo "$name: FAIL timed out after $limit s (log $log)"
elif [[ "$verdict" == "$name: FAIL"* ]]; then
  echo "$verdict"
else
  tail -n 15 "$log" >&2
  echo "$name: FAIL no verdict, exit $status (log $log)"
fi
exit 1
