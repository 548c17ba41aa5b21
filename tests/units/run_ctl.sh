#!/usr/bin/env bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
rtl=${RTL_DIR:-$repo/rtl}
build=${BUILD_DIR:-$repo/build/units_ctl}
seed=${SEED:-1}
clock_gate_model=$repo/sim/ICGx1_ASAP7_75t_R.v
# a file of R131_DIR, or else of R11_DIR, stands in for the RTL folder's file of the same name
r131=${R131_DIR:-}
r11=${R11_DIR:-}

rtl_file() {
  local dir
  for dir in "$r131" "$r11"; do
    if [ -n "$dir" ] && [ -f "$dir/$1" ]; then
      echo "$dir/$1"
      return
    fi
  done
  echo "$rtl/$1"
}

mkdir -p "$build"

passed=0
failed=0

# run_bench NAME UNIT FILES: bench ctl_NAME on UNIT, with FILES ahead of it
run_bench() {
  local name=$1
  local unit=$2
  shift 2
  local bench=ctl_${name}
  local object="$build/obj_$name"
  local log="$build/$name.log"

  if ! verilator --binary -j 4 --assert --timing -Wall -Wno-fatal \
      --top-module "${bench}_tb" -Mdir "$object" -o "${bench}_tb" \
      "$@" "$(rtl_file "$unit.sv")" "$here/${bench}_tb.sv" \
      > "$build/$name.build.log" 2>&1; then
    echo "FAIL $bench: build failed, see $build/$name.build.log"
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

# Benches named on the command line, or the four of release 1.0.1's units.
# own_update checks release 1.3.1's own syndrome update of the correction
# unit, whose delivery checks need their package where the RTL has one.
units=${*:-pass_control correction_unit message_tx message_rx}

for unit in $units; do
  case $unit in
    pass_control) run_bench pass_control pass_control ;;
    correction_unit | message_tx | message_rx)
      run_bench "$unit" "$unit" "$rtl/clock_gate.sv" "$clock_gate_model" ;;
    own_update)
      delivery=$(rtl_file message_delivery_pkg.sv)
      [ -f "$delivery" ] || delivery=
      run_bench own_update correction_unit "$(rtl_file gf256_pkg.sv)" ${delivery:+"$delivery"} \
        "$(rtl_file clock_gate.sv)" "$clock_gate_model" ;;
    *)
      echo "FAIL: no bench for $unit"
      failed=$((failed + 1)) ;;
  esac
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
