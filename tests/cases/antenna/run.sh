#!/usr/bin/env bash
# the antenna check on its test layout: it must fail, with exactly the faults in expected.txt
set -uo pipefail
out="$1"
here="$(dirname "$0")"
mkdir -p "$out"
klayout -b -r "$here/make_gds.py" -rd gds="$out/test.gds" > "$out/make_gds.log" 2>&1 || {
  echo "antenna-test: FAIL test layout not made (log $out/make_gds.log)"; exit 1; }
"$here/../../../checks/antenna.sh" "$out/test.gds" antenna_test "$out/check" 2 600 > "$out/result.txt"
status=$?
cat "$out/result.txt"
if [ "$status" -ne 1 ] || ! grep -q "^antenna: FAIL 3 faults, 1 metal ratios from 200 to 220" "$out/result.txt"; then
  echo "antenna-test: FAIL the check did not fail as expected on its test layout"
  exit 1
fi
if ! diff <(grep -E "^antenna: (fault|stands)" "$out/result.txt") "$here/expected.txt"; then
  echo "antenna-test: FAIL the check's faults differ from tests/cases/antenna/expected.txt"
  exit 1
fi
echo "antenna-test: PASS the check fails its test layout with the 3 expected faults and 1 standing ratio"
