#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl_dir=${RTL_DIR:-$root/rtl}
sim_dir=${SIM_DIR:-$root/sim}
build_dir=${BUILD_DIR:-$root/build/units_mem}
seed=${SEED:-1}
# a file of R131_DIR, or else of R11_DIR, stands in for the RTL folder's file of the same name
r131_dir=${R131_DIR:-}
r11_dir=${R11_DIR:-}
benches=("$@")
if [ ${#benches[@]} -eq 0 ]; then
  benches=(mem_macros mem_syndrome_memory mem_syndrome_engine mem_row_store)
fi

if ! command -v verilator >/dev/null; then
  echo "run_mem: verilator not found"
  exit 1
fi

models=("$sim_dir/fakeram_256x64.v" "$sim_dir/fakeregfile_128x64.v" "$sim_dir/ICGx1_ASAP7_75t_R.v")
rtl_file() {
  local dir
  for dir in "$r131_dir" "$r11_dir"; do
    if [ -n "$dir" ] && [ -f "$dir/$1" ]; then
      echo "$dir/$1"
      return
    fi
  done
  echo "$rtl_dir/$1"
}

common=("$(rtl_file gf256_pkg.sv)" "$(rtl_file clock_gate.sv)" "$(rtl_file sram_256x64.sv)" "$(rtl_file regfile_128x64.sv)")
# Release 1.3.1's delivery checks keep their records in a package, which the
# frame arbiter's bench fills in for the correction units.
delivery=$(rtl_file message_delivery_pkg.sv)
if [ -f "$delivery" ]; then
  common+=("$delivery")
fi

declare -A units=(
  [mem_macros]=""
  [mem_syndrome_memory]="syndrome_memory.sv"
  [mem_syndrome_engine]="syndrome_engine.sv"
  [mem_row_store]="row_store.sv"
  [mem_table_forms]="syndrome_memory.sv"
  [mem_frame_arbiter]="syndrome_memory.sv"
)

passed=0
failed=0
for bench in "${benches[@]}"; do
  if [ -z "${units[$bench]+set}" ]; then
    echo "run_mem: unknown bench $bench"
    failed=$((failed + 1))
    continue
  fi
  sources=("${models[@]}" "${common[@]}")
  if [ -n "${units[$bench]}" ]; then
    sources+=("$(rtl_file "${units[$bench]}")")
  fi
  sources+=("$root/tests/units/$bench.sv")
  work="$build_dir/$bench"
  mkdir -p "$work"

  start=$(date +%s)
  if ! verilator --binary --timing -j 4 -O2 -Wno-fatal -Wno-LATCH \
      --assert --timescale 1ns/1ps --top-module "${bench}_tb" --Mdir "$work/obj" -o "$bench" \
      "${sources[@]}" >"$work/build.log" 2>&1; then
    echo "FAIL $bench: build failed, see $work/build.log"
    tail -n 20 "$work/build.log"
    failed=$((failed + 1))
    continue
  fi
  built=$(date +%s)

  if timeout 120 "$work/obj/$bench" +seed="$seed" >"$work/run.log" 2>&1 \
      && grep -q "^$bench: PASS" "$work/run.log"; then
    echo "PASS $bench ($((built - start)) s build, $(($(date +%s) - built)) s run): $(grep "^$bench: PASS" "$work/run.log")"
    passed=$((passed + 1))
  else
    echo "FAIL $bench, see $work/run.log"
    tail -n 20 "$work/run.log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
