#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

build=${BUILD_DIR:-build}
python=${PYTHON:-python3}
top_netlist=${TOP_SYNTH_NETLIST:-$build/staircase_decoder/synth/staircase_decoder.v}
partition_netlist=${PARTITION_SYNTH_NETLIST:-$build/decoder_partition/synth/decoder_partition.v}
run_limit=${RUN_LIMIT:-300}
levels=("$@")
[ ${#levels[@]} -eq 0 ] && levels=(rtl gate)

passed=0
failed=0

run_level() {
  local level=$1
  local dir="$build/reset/$level"
  local simulator
  local sources=()
  rm -rf "$dir"
  mkdir -p "$dir"

  # SOURCES
  # REPLACE_RTL names copies that stand in for the RTL files of the same
  # name, to show that the check catches a broken reset.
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
      echo "FAIL reset $level: no such level"
      return 1
      ;;
  esac
  if [ -z "$simulator" ]; then
    echo "FAIL reset $level: the simulator command is not set (the make target passes SIM and GATE_SIM)"
    return 1
  fi
  local source
  for source in "${sources[@]}"; do
    if [ ! -s "$source" ]; then
      echo "FAIL reset $level: $source is missing"
      return 1
    fi
  done
  printf '%s\n' "${sources[@]}" sim/ICGx1_ASAP7_75t_R.v sim/ICGx5_ASAP7_75t_R.v sim/fakeram_256x64.v sim/fakeregfile_128x64.v \
    tests/reset/reset_tb.sv > "$dir/files.f"

  # SIMULATION
  local start=$SECONDS
  local status
  timeout "$run_limit" $simulator -f "$dir/files.f" --top reset_tb ${PLUSARGS:-} > "$dir/sim.log" 2>&1
  status=$?
  grep -E '^(PASS|FAIL|ERROR at|ERROR out)' "$dir/sim.log" | head -12 | sed "s/^/  /"
  if [ "$status" -eq 0 ] && grep -q '^PASS reset_tb' "$dir/sim.log"; then
    echo "PASS reset $level ($((SECONDS - start)) s)"
    return 0
  fi
  if [ "$status" -eq 124 ]; then
    echo "FAIL reset $level: over $run_limit s"
  else
    echo "FAIL reset $level: exit $status, see $dir/sim.log"
    grep -qE '^(PASS|FAIL) ' "$dir/sim.log" || tail -n 10 "$dir/sim.log"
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
