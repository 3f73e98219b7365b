#!/usr/bin/env bash
# Strict antenna check on a whole GDS, partitions' and SRAMs' own metal and gates included. The deck is the
# kit's, changed at run time so that a diode or a driver protects a gate only from the first metal that joins
# it; the kit's own deck counts any diffusion on the finished net and passes a gate whose driver only a higher
# metal joins.
#   checks/antenna.sh GDS TOPCELL REPORT_DIR THREADS TIMEOUT_SECONDS
set -uo pipefail
gds="$(realpath -m "$1")"
topcell="$2"
# the deck takes the report's path from the layout's folder, so both are absolute
out="$(realpath -m "$3")"
threads="$4"
limit="$5"
deck_dir="${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
mkdir -p "$out"
rm -f "$out/strict.drc" "$out/antenna.lyrdb" "$out/antenna.log" "$out/report.txt"

fail() {
  echo "antenna: FAIL $*"
  exit 1
}
[ -f "$gds" ] || fail "no layout $gds"
[ -f "$deck_dir/antenna.drc" ] || fail "no kit deck $deck_dir/antenna.drc"
command -v klayout >/dev/null || fail "no klayout"

sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$out/strict.drc"
# each of the four changes must have been made, or the deck is not the strict one
grep -q "put('has_diode', 0)" "$out/strict.drc" || fail "deck change: diode flag not found in the kit's deck"
grep -q '{ "d" => diode, var =>' "$out/strict.drc" || fail "deck change: layer inputs not found in the kit's deck"
grep -q 'area(d) > 0.16 ? 0 : area(#{var})' "$out/strict.drc" || fail "deck change: layer ratio not found in the kit's deck"
grep -q "^script_dir = '$deck_dir'" "$out/strict.drc" || fail "deck change: script folder not found in the kit's deck"

start=$(date +%s)
timeout "$limit" klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$topcell" \
  -rd report="$out/antenna.lyrdb" -rd threads="$threads" > "$out/antenna.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
[ "$status" -eq 124 ] && fail "timed out after $limit s (log $out/antenna.log)"
[ "$status" -eq 0 ] || fail "klayout ended with exit $status (log $out/antenna.log)"
grep -q "Executing rule Ant.i" "$out/antenna.log" || fail "the deck did not reach its last rule (log $out/antenna.log)"
python3 "$(dirname "$0")/antenna.py" "$out/antenna.lyrdb" "$topcell" "$seconds" | tee "$out/report.txt"
exit "${PIPESTATUS[0]}"
