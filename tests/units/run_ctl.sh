#!/usr/bin/env bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
rtl=${RTL_DIR:-$repo/rtl}
build=${BUILD_DIR:-$repo/build/units_ctl}
seed=${SEED:-1}
clock_gate_model=$repo/sim/ICGx1_ASAP7_75t_R.v

mkdir -p "$build"

passed=0
failed=0

run_bench() {
  local unit=$1
  shift
  local bench=ctl_${unit}
  local object="$build/obj_$unit"
  local log="$build/$unit.log"

  if ! verilator --binary -j 4 --assert --timing -Wall -Wno-fatal \
      --top-module "${bench}_tb" -Mdir "$object" -o "${bench}_tb" \
      "$@" "$rtl/$unit.sv" "$here/${bench}_tb.sv" \
      > "$build/$unit.build.log" 2>&1; then
    echo "FAIL $bench: build failed, see $build/$unit.build.log"
    failed=$((failed + 1))
    return
  fi

  if timeout 10 "$object/${bench}_tb" +verilator+seed+"$seed" > "$log" 2>&1 \
      && grep -q "^PASS $bench" "$log"; then
    grep "^PASS $bench" "$log"
    passed=$((passed + 1))
  else
    grep -m 5 -E "^(ERROR|FAIL)|Error" "$log"
    echo "FAIL $bench, see $log"
    failed=$((failed + 1))
  fi
}

if [ ! -f "$clock_gate_model" ]; then
  echo "FAIL: clock gate model $clock_gate_model missing"
  echo "0 passed, 1 failed"
  exit 1
fi

# Units named on the command line, or all four.
units=${*:-pass_control correction_unit message_tx message_rx}

for unit in $units; do
  case $unit in
    pass_control) run_bench pass_control ;;
    correction_unit | message_tx | message_rx)
      run_bench "$unit" "$rtl/clock_gate.sv" "$clock_gate_model" ;;
    *)
      echo "FAIL: no bench for $unit"
      failed=$((failed + 1)) ;;
  esac
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
