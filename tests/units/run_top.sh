#!/usr/bin/env bash
set -u

repo=$(cd "$(dirname "$0")/../.." && pwd)
build="$repo/build/units_top"
rtl="$repo/rtl"
units="$repo/tests/units"
run_limit=10

passed=0
failed=0

if ! command -v verilator > /dev/null; then
  echo "FAIL: verilator not found"
  echo "0 passed, 1 failed"
  exit 1
fi

mkdir -p "$build"

record() {
  if [ "$1" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
}

# LINT
lint() {
  local top=$1
  shift
  if verilator --lint-only -Wall --top-module "$top" "$@" > "$build/lint_$top.log" 2>&1; then
    echo "PASS lint $top"
    record pass
  else
    echo "FAIL lint $top"
    grep -E '^%' "$build/lint_$top.log" | head -20
    record fail
  fi
}

lint ingest_distributor "$rtl/ingest_distributor.sv"
lint window_sequencer "$rtl/window_sequencer.sv"
lint output_collector "$rtl/output_collector.sv"
lint register_file "$rtl/register_file.sv"
lint register_port "$rtl/sync_2ff.sv" "$rtl/register_port.sv"
lint correction_crossbar "$repo/sim/ICGx1_ASAP7_75t_R.v" "$rtl/clock_gate.sv" "$rtl/correction_crossbar.sv"

# BENCHES
bench() {
  local name=$1
  local top=$2
  shift 2
  local dir="$build/$name"
  rm -rf "$dir"
  mkdir -p "$dir"

  if ! verilator --binary --timing --assert --timescale 1ns/1ps --x-assign unique --x-initial unique -j 4 \
       --top-module "$top" -Mdir "$dir/obj" "$@" > "$dir/build.log" 2>&1; then
    echo "FAIL $name: build failed, see $dir/build.log"
    grep -E '^%' "$dir/build.log" | head -20
    record fail
    return
  fi

  local start
  local status
  local milliseconds
  start=$(date +%s%N)
  timeout "$run_limit" "$dir/obj/V$top" +verilator+rand+reset+2 +verilator+seed+7 > "$dir/run.log" 2>&1
  status=$?
  milliseconds=$((($(date +%s%N) - start) / 1000000))

  if [ "$status" -eq 0 ] && grep -q "^PASS $top" "$dir/run.log"; then
    echo "PASS $name ($milliseconds ms)"
    record pass
  else
    if [ "$status" -eq 124 ]; then
      echo "FAIL $name: over $run_limit s"
    else
      echo "FAIL $name: exit $status"
    fi
    grep -E 'ERROR|FAIL|%Error|%Fatal' "$dir/run.log" | head -20
    record fail
  fi
}

bench top_crossbar tb_correction_crossbar \
  "$repo/sim/ICGx1_ASAP7_75t_R.v" "$rtl/clock_gate.sv" "$rtl/correction_crossbar.sv" \
  "$units/top_crossbar/tb_correction_crossbar.sv"

bench top_register_port tb_register_port \
  "$rtl/reset_sync.sv" "$rtl/sync_2ff.sv" "$rtl/register_port.sv" "$rtl/register_file.sv" \
  "$units/top_register_port/tb_register_port.sv"

bench top_sequencer tb_window_sequencer \
  "$rtl/ingest_distributor.sv" "$rtl/window_sequencer.sv" "$rtl/output_collector.sv" \
  "$units/top_sequencer/tb_window_sequencer.sv"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
