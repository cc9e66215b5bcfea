#!/usr/bin/env bash
# The sign-off level: the flow from the committed files to GDS, the whole
# signoff run, and the project's own checks on the routed database. It runs
# outside CI and ends with a line 'signoff level: N passed, N failed'.
cd "$(dirname "$0")/.."
cores=${NUM_CORES:-8}
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAILED"
  fi
}

# The feed points that sign-off reads must be those of this layout.
bumps_current() {
  openroad -python -no_splash -exit flow/bumps.py build/sbt_engine/6_final.odb build/bumps.toml &&
    diff -u signoff/sbt_engine.bumps.toml build/bumps.toml
}

step flow make final NUM_CORES="$cores"
step bumps bumps_current
step signoff signoff run signoff/sbt_engine.toml -j "$cores" --out build/signoff
step layout make check_layout NUM_CORES="$cores"
step clock_slew make check_clock_slew NUM_CORES="$cores"
step scan_shift make scan_shift NUM_CORES="$cores"
step xcheck scripts/xcheck.sh build/xcheck

echo
[ ${#failures[@]} -eq 0 ] || echo "failed steps: ${failures[*]}"
echo "signoff level: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
