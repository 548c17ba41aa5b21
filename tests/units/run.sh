#!/usr/bin/env bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)

# overrides for running against another copy of the RTL
rtl=${RTL_DIR:-$repo/rtl}
build=${BUILD_DIR:-$repo/build/units}
seed=${SEED:-1}
units=${UNITS:-key_equation_solver chien_forney}
# a file of R11_DIR stands in for the RTL folder's file of the same name
r11=${R11_DIR:-}

rtl_file() {
  if [ -n "$r11" ] && [ -f "$r11/$1" ]; then
    echo "$r11/$1"
  else
    echo "$rtl/$1"
  fi
}

mkdir -p "$build"
# the bench runs from inside the build folder
build=$(cd "$build" && pwd)

if ! python3 "$here/golden.py" --out "$build" --seed "$seed"; then
  echo "units: golden model failed"
  echo "0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0

run_bench() {
  local unit=$1
  local vectors=$2
  local object="$build/obj_$unit"
  local log="$build/$unit.log"

  rm -rf "$object"

  if ! verilator --binary -j 4 --assert --timing --timescale 1ns/1ps -Wall -Wno-fatal -Wno-PROCASSINIT \
      --top-module "${unit}_tb" -Mdir "$object" -o "${unit}_tb" \
      "$(rtl_file gf256_pkg.sv)" "$(rtl_file "$unit.sv")" "$here/${unit}_tb.sv" \
      > "$build/$unit.build.log" 2>&1; then
    echo "FAIL $unit: build failed, see $build/$unit.build.log"
    failed=$((failed + 1))
    return
  fi

  if (cd "$build" && "$object/${unit}_tb" +vectors="$build/$vectors" +verilator+seed+"$seed" ${PLUSARGS:-}) > "$log" 2>&1 \
      && grep -q "^PASS $unit" "$log"; then
    grep "^PASS $unit" "$log"
    passed=$((passed + 1))
  else
    grep -m 12 -E "FAIL|Error|error|fatal" "$log"
    echo "FAIL $unit, see $log"
    failed=$((failed + 1))
  fi
}

for unit in $units; do
  case $unit in
    key_equation_solver) run_bench key_equation_solver solver.vec ;;
    chien_forney) run_bench chien_forney chien.vec ;;
    *) echo "FAIL $unit: no such bench"; failed=$((failed + 1)) ;;
  esac
done

echo "units: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
