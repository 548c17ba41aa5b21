#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

build=${BUILD_DIR:-build}
python=${PYTHON:-python3}
partition_netlist=${PARTITION_NETLIST:-$build/decoder_partition/place.v}
top_netlist=${TOP_NETLIST:-$build/staircase_decoder/place.v}
run_limit=${RUN_LIMIT:-300}
levels=("$@")
[ ${#levels[@]} -eq 0 ] && levels=(partition top)

passed=0
failed=0

if [ -z "${GATE_SIM:-}" ]; then
  echo "FAIL scan: GATE_SIM is not set (the make target passes it)"
  echo "0 passed, 1 failed"
  exit 1
fi

run_level() {
  local level=$1
  local dir="$build/scan/${SCAN_RUN:-$level}"
  local top
  local netlists
  local defines=()
  case $level in
    partition)
      top=decoder_partition
      netlists=("$partition_netlist")
      ;;
    top)
      top=staircase_decoder
      netlists=("$top_netlist" "$partition_netlist")
      defines=(+define+TOP_LEVEL)
      ;;
    *)
      echo "FAIL scan $level: no such level"
      return 1
      ;;
  esac
  rm -rf "$dir"
  mkdir -p "$dir"

  local netlist
  for netlist in "${netlists[@]}"; do
    if [ ! -s "$netlist" ]; then
      echo "FAIL scan $level: $netlist is missing"
      return 1
    fi
  done

  # CHAIN LENGTHS AND PARITY
  # CHAIN_ARGS replaces the trace with a given description, to check a
  # netlist against the chains of another.
  local start=$SECONDS
  if [ -n "${CHAIN_ARGS:-}" ]; then
    cp "$CHAIN_ARGS" "$dir/chains.f"
  elif ! "$python" tests/scan/trace_chains.py "${netlists[@]}" --top "$top" --plusargs "$dir/chains.f" \
       > "$dir/trace.log" 2>&1; then
    echo "FAIL scan $level: chain trace"
    cat "$dir/trace.log"
    return 1
  fi
  [ -s "$dir/trace.log" ] && sed "s/^/  /" "$dir/trace.log"

  # SIMULATION
  printf '%s\n' sim/ICGx1_ASAP7_75t_R.v sim/ICGx5_ASAP7_75t_R.v sim/ICG_sizes.v sim/fakeram_256x64.v sim/fakeregfile_128x64.v \
    tests/scan/tap_cell.v "${netlists[@]}" tests/scan/scan_shift_tb.sv > "$dir/files.f"
  local status
  timeout "$run_limit" $GATE_SIM -f "$dir/files.f" -f "$dir/chains.f" "${defines[@]}" \
    --top scan_shift_tb > "$dir/sim.log" 2>&1
  status=$?
  grep -E '^(PASS|FAIL|ERROR)' "$dir/sim.log" | head -20 | sed "s/^/  /"
  if [ "$status" -eq 0 ] && grep -q '^PASS scan_shift_tb' "$dir/sim.log"; then
    echo "PASS scan $level ($((SECONDS - start)) s)"
    return 0
  fi
  if [ "$status" -eq 124 ]; then
    echo "FAIL scan $level: over $run_limit s"
  else
    echo "FAIL scan $level: exit $status, see $dir/sim.log"
    grep -qE '^(PASS|FAIL|ERROR) ' "$dir/sim.log" || tail -n 10 "$dir/sim.log"
  fi
  return 1
}

for level in "${levels[@]}"; do
  if run_level "$level"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
