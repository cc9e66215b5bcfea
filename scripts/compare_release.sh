#!/usr/bin/env bash
# Pins, M7 bands and supply bumps of a routed base against those of an
# earlier release's routed base:
#   compare_release.sh OLD_BUILD NEW_BUILD OLD_COMMIT
# OLD_BUILD and NEW_BUILD are base build folders (6_final.odb, plan/plan.tcl).
# Pins go through scripts/compare_pins.py, whose north-pin rule reads a
# zero drop between two bases as "unchanged". The bands are the floorplan
# plan's list, compared as text. The bumps are the committed files of both
# revisions, compared with those of OLD_COMMIT. It prints one line an item
# and a last line of PASS or FAIL, and exits 1 on any difference or a
# missing input.
set -u
cd "$(dirname "$0")/.."
[ $# -eq 3 ] || { echo "usage: compare_release.sh OLD_BUILD NEW_BUILD OLD_COMMIT"; exit 2; }
old=$1
new=$2
commit=$3
failed=0

fail() {
  echo "FAIL  $1"
  failed=1
}

for file in "$old/6_final.odb" "$new/6_final.odb" "$old/plan/plan.tcl" "$new/plan/plan.tcl"; do
  [ -s "$file" ] || { echo "FAIL  files: $file is missing"; echo "compare_release: FAIL"; exit 1; }
done

echo "pins: scripts/compare_pins.py $old/6_final.odb $new/6_final.odb"
openroad -python -no_splash -exit scripts/compare_pins.py "$old/6_final.odb" "$new/6_final.odb" 2>/dev/null \
  | grep -E '^(PASS|FAIL)  |^compare_pins: ' > build/compare_release_pins.txt
cat build/compare_release_pins.txt
grep -qx "compare_pins: PASS" build/compare_release_pins.txt || fail "pins differ or were not compared"

bands() {
  awk '/^set ::plan_bands \{/ { keep = 1; next } keep && /^\}/ { exit } keep' "$1/plan/plan.tcl"
}
bands "$old" > build/compare_release_bands_old.txt
bands "$new" > build/compare_release_bands_new.txt
count=$(grep -c . build/compare_release_bands_old.txt)
if [ "$count" -eq 0 ]; then
  fail "bands: no plan_bands list in $old/plan/plan.tcl"
elif ! diff -q build/compare_release_bands_old.txt build/compare_release_bands_new.txt > /dev/null; then
  fail "bands: the plan's band list differs: $(diff build/compare_release_bands_old.txt build/compare_release_bands_new.txt | head -4 | tr '\n' ' ')"
else
  echo "PASS  bands: the plan's list of $count M7 bands is the same"
fi

for file in signoff/sbt_engine.bumps.toml signoff/sbt_engine_strip.bumps.toml; do
  if ! git cat-file -e "$commit:$file" 2>/dev/null; then
    fail "bumps: $file is not in $commit"
  elif ! git show "$commit:$file" | diff -q - "$file" > /dev/null; then
    fail "bumps: $file differs from $commit's"
  else
    echo "PASS  bumps: $file equals $commit's ($(grep -c '\["M9"' "$file") points)"
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "compare_release: FAIL"
  exit 1
fi
echo "compare_release: PASS"
