#!/usr/bin/env bash
# The project's test command: model tests, four-state check, sign-off of the
# function, the flow through placement with its own checks, and the early
# sign-off run and floorplan check on the placed database.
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

# A sign-off run passes on SIGNOFF PASS, OPEN or PARTIAL (exit 0) and fails otherwise.
signoff_step() {
  local out=$1
  shift
  signoff run signoff/sbt_engine.toml -j "$cores" --out "$out" "$@"
}

step model python3 -m pytest -q tests
step xcheck scripts/xcheck.sh build/xcheck
step function signoff_step build/signoff-function --only lock,design,bench,mutants
step place make place NUM_CORES="$cores"
step early make early NUM_CORES="$cores"
step floorplan make check NUM_CORES="$cores"

echo
[ ${#failures[@]} -eq 0 ] || echo "failed steps: ${failures[*]}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
