#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

build=${BUILD_DIR:-build}
python=${PYTHON:-python3}
top_netlist=${TOP_SYNTH_NETLIST:-$build/staircase_decoder/synth/staircase_decoder.v}
partition_netlist=${PARTITION_SYNTH_NETLIST:-$build/decoder_partition/synth/decoder_partition.v}
cell_models=${CELL_MODELS:-$build/cell_models/asap7_slow.v}
run_limit=${RUN_LIMIT:-300}
deposits=${CORE_ACK_DEPOSITS:-0 1}
core_reset_lengths=${CORE_RESET_CYCLES:-40 100}
levels=("$@")
[ ${#levels[@]} -eq 0 ] && levels=(gate rtl)

passed=0
failed=0

if [ -z "${TWO_STATE:-}" ]; then
  echo "FAIL reset two-state: TWO_STATE, the simulator's two-state options, is not set (the make target passes it)"
  echo "0 passed, 1 failed"
  exit 1
fi

prepare_level() {
  local level=$1
  local dir=$2
  local sources=()
  case $level in
    rtl)
      simulator=${SIM:-}
      local file
      local replacement
      for file in $("$python" -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                    designs/staircase_decoder.json); do
        for replacement in ${REPLACE_RTL:-}; do
          [ "$(basename "$replacement")" = "$(basename "$file")" ] && file=$replacement
        done
        sources+=("$file")
      done
      ;;
    gate)
      simulator=${GATE_SIM:-}
      sources=("$top_netlist" "$partition_netlist")
      ;;
    *)
      echo "FAIL reset two-state $level: no such level"
      return 1
      ;;
  esac
  if [ -z "$simulator" ]; then
    echo "FAIL reset two-state $level: the simulator command is not set (the make target passes SIM and GATE_SIM)"
    return 1
  fi
  local source
  for source in "${sources[@]}" $([ "$level" = gate ] && echo "$cell_models"); do
    if [ ! -s "$source" ]; then
      echo "FAIL reset two-state $level: $source is missing"
      return 1
    fi
  done

  # FLOP NAMES
  # The netlist is read once here, so a rebuild during the runs cannot
  # leave them with different names.
  if [ "$level" = gate ]; then
    cp "$top_netlist" "$dir/staircase_decoder.v"
    if [ "$(tail -n 1 "$dir/staircase_decoder.v")" != endmodule ]; then
      echo "FAIL reset two-state $level: $top_netlist is incomplete (being rebuilt?)"
      return 1
    fi
    sources[0]=$dir/staircase_decoder.v
    if ! "$python" tests/reset/register_port_flops.py --netlist "$dir/staircase_decoder.v" \
         --models "$cell_models" --out "$dir/register_port_flops.svh" > "$dir/flops.log" 2>&1; then
      echo "FAIL reset two-state $level: flop query"
      sed "s/^/  /" "$dir/flops.log"
      return 1
    fi
    sed "s/^/  /" "$dir/flops.log"
  else
    "$python" tests/reset/register_port_flops.py --out "$dir/register_port_flops.svh" || return 1
  fi
  printf '%s\n' "${sources[@]}" sim/ICGx1_ASAP7_75t_R.v sim/ICGx5_ASAP7_75t_R.v sim/fakeram_256x64.v sim/fakeregfile_128x64.v \
    tests/reset/two_state_reset_tb.sv > "$dir/files.f"
}

run_one() {
  local level=$1
  local cycles=$2
  local deposit=$3
  local dir=$4
  local name="$level, core reset $cycles cycles, core_ack=$deposit"
  local log="$dir/sim.$cycles.core_ack_$deposit.log"
  local start=$SECONDS
  local status
  timeout "$run_limit" $simulator -f "$dir/files.f" +incdir+"$dir" --top two_state_reset_tb $TWO_STATE \
    +core_reset_cycles="$cycles" +core_ack="$deposit" ${PLUSARGS:-} > "$log" 2>&1
  status=$?
  grep -E '^(PASS|FAIL|ERROR|INFO)' "$log" | head -20 | sed "s/^/  /"
  if [ "$status" -eq 0 ] && grep -q "^PASS two_state_reset_tb core_ack=$deposit\$" "$log" \
     && ! grep -qE '^(FAIL|ERROR)' "$log"; then
    echo "PASS reset two-state $name ($((SECONDS - start)) s)"
    return 0
  fi
  if [ "$status" -eq 124 ]; then
    echo "FAIL reset two-state $name: over $run_limit s"
  else
    echo "FAIL reset two-state $name: exit $status, see $log"
    grep -qE '^(PASS|FAIL) ' "$log" || tail -n 10 "$log"
  fi
  return 1
}

# The 40-cycle core reset ends before the management side can pass the
# request on, so the 100-cycle one is added to put a request in front of
# the core side while it is held in reset.
for level in "${levels[@]}"; do
  dir="$build/reset/two_state/$level"
  rm -rf "$dir"
  mkdir -p "$dir"
  if ! prepare_level "$level" "$dir"; then
    failed=$((failed + 1))
    continue
  fi
  for cycles in $core_reset_lengths; do
    for deposit in $deposits; do
      if run_one "$level" "$cycles" "$deposit" "$dir"; then
        passed=$((passed + 1))
      else
        failed=$((failed + 1))
      fi
    done
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
