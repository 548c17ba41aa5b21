#!/usr/bin/env bash
# Landing checks, step by step, each with its log in build/.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log="build/ci.$name.log"
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 30 "$log"
  fi
}

# Release 1.1's configurations. Release 1.0.1's sources, rules and layouts
# are unchanged and signed off (make RELEASE=1.0.1 signoff), so its own
# bench, mutant and layout steps no longer run here.
step model make check-model
step units make units
step bench-partition make bench-partition
step bench-top make bench-top
step bench-omissions make bench-omissions
step compare-1.0.1 make compare-1.0.1
step coverage make coverage
step mutants make mutants
step place-partition make place-partition check-partition-floorplan
step scan-partition make scan-partition
step reset make reset-check
step reset-two-state make reset-check-two-state
step equivalence make equiv-partition-placed
step early-partition make early-partition
step early-top make early-top

echo "ci: ${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
