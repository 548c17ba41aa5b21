#!/usr/bin/env bash
# Landing checks, each with its log in build/.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build

# Each make below picks its release's build folder and layout settings, so
# those that a calling make exports are dropped.
unset BUILD_DIR FLOW_VARIANT

step() {
  local name=$1
  shift
  local log="build/ci.$name.log"
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 30 "$log"
  fi
}

# Release 1.3.1's configurations at 0.8 ns, the port comparisons of releases
# 1.3.1, 1.3, 1.2 and 1.1 with the release before, and the benches of
# releases 1.3, 1.2, 1.1 and 1.0.1, which share the locked testbench and the
# model. Coverage and mutants run on release 1.3.1, whose RTL is the one that
# changes. Release 1.0.1's mutant and layout steps no longer run here: its
# sources and layouts are unchanged and signed off (make RELEASE=1.0.1
# signoff).
simulation() {
  export SIGNOFF_JOBS=4 SIM_THREADS=4
  step model make check-model
  step units make RELEASE=1.3.1 units
  step bench-1.3.1 make RELEASE=1.3.1 bench
  step bench-omissions-1.3.1 make RELEASE=1.3.1 bench-omissions
  step compare-1.3 make RELEASE=1.3.1 compare-1.3
  step compare-1.2 make RELEASE=1.3 compare-1.2
  step coverage-1.3.1 make RELEASE=1.3.1 coverage
  step bench-1.3 make RELEASE=1.3 bench
  step bench-1.2 make RELEASE=1.2 bench
  step bench-omissions-1.2 make RELEASE=1.2 bench-omissions
  step compare-1.1 make RELEASE=1.2 compare-1.1
  step compare-1.0.1 make RELEASE=1.2 compare-1.0.1
  step bench-1.1 make RELEASE=1.1 bench
  step bench-1.0.1 make RELEASE=1.0.1 bench
}

mutants() {
  step mutants-1.3.1 make RELEASE=1.3.1 MUTANT_JOBS=7 mutants
}

# Release 1.3.1's partition through placement, with its chains, equivalence
# and early sign-off, and the reset runs on its synthesized netlists. The
# layout of releases 1.3, 1.2 and 1.1 runs in their make signoff.
layout() {
  export PNR_THREADS=4 SYNTH_THREADS=4 EQ_THREADS=4
  step place-partition make RELEASE=1.3.1 place-partition check-partition-floorplan
  step scan-partition make RELEASE=1.3.1 scan-partition
  step reset make RELEASE=1.3.1 reset-check
  step reset-two-state make RELEASE=1.3.1 reset-check-two-state
  step equivalence make RELEASE=1.3.1 equiv-partition-placed
  step early-partition make RELEASE=1.3.1 early-partition
  step early-top make RELEASE=1.3.1 early-top
}

# GROUPS SIDE BY SIDE
# The three groups share no build folder. Their threads add up to the 15
# cores of the machine: 4 for simulation, 7 for mutants and 4 for synthesis,
# the router and the equivalence checker.
start=$SECONDS
simulation > build/ci.group.simulation 2>&1 &
mutants > build/ci.group.mutants 2>&1 &
layout > build/ci.group.layout 2>&1 &
wait

cat build/ci.group.simulation build/ci.group.mutants build/ci.group.layout
passed=$(cat build/ci.group.* | grep -c '^PASS ')
failed=$(cat build/ci.group.* | grep -c '^FAIL ')
echo "ci: ${passed} passed, ${failed} failed, $((SECONDS - start)) s"
[ "$failed" -eq 0 ] && [ "$passed" -eq 22 ]
