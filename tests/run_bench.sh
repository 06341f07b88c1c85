#!/usr/bin/env bash
# Testbench runs of the hash join engine
set -euo pipefail
cd "$(dirname "$0")/.."

runs=(workload long_keys formats same_bucket malformed registers commands backpressure
      overflow reset_alone reset_min ring)
out=${BENCH_OUT:-build/verify}
run_seconds=60

for tool in verilator python3 timeout; do
  command -v "$tool" >/dev/null || { echo "run_bench: missing tool $tool"; exit 1; }
done

mkdir -p "$out/logs"

# Check the model, and that the committed cases match the generator and the model
echo "run_bench: checking model/hje_model.py and tests/cases"
python3 model/hje_model.py > "$out/model.log" 2>&1 || {
  cat "$out/model.log"
  echo "run_bench: model self-test failed"
  exit 1
}
python3 tests/gen_cases.py --check > "$out/gen_cases.log" 2>&1 || {
  tail -20 "$out/gen_cases.log"
  echo "run_bench: tests/cases do not match tests/gen_cases.py"
  exit 1
}

# In CI the twelve four-lane runs are made by the sign-off command's bench group, so only the three-lane runs are made here
four_lanes=1
if [ "${BENCH_THREE_LANES_ONLY:-0}" = 1 ]; then
  echo "run_bench: model and cases checked; the four-lane runs are left to signoff --only bench"
  four_lanes=0
fi

# Take the core clock period from the design description, as sign-off does
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# Build the bench on every RTL file and the macro and clock gate cell models
shopt -s nullglob
sources=(rtl/*.sv macros/*.v)
shopt -u nullglob
if [ ! -f rtl/hje.sv ]; then
  echo "run_bench: rtl/hje.sv is missing"
  exit 1
fi
# Build the bench for each lane count
# The testbench instantiates hje with its own parameter values, so another lane count is built from a copy of
# the RTL whose LANES default is changed.
build() {
  local lanes=$1 obj=$2
  local files=("${sources[@]}")
  if [ "$lanes" != 4 ]; then
    local copy=$out/rtl_lanes$lanes
    rm -rf "$copy"
    mkdir -p "$copy"
    cp rtl/*.sv "$copy/"
    sed -i "s/^  parameter int LANES = 4\$/  parameter int LANES = $lanes/" "$copy/hje.sv"
    if [ "$(grep -c "^  parameter int LANES = $lanes\$" "$copy/hje.sv")" != 1 ]; then
      echo "run_bench: could not set LANES = $lanes in a copy of rtl/hje.sv"
      exit 1
    fi
    files=("$copy"/*.sv macros/*.v)
  fi
  echo "run_bench: building with Verilator (${#files[@]} design files, LANES = $lanes)"
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
       --top-module hje_tb -j "$(nproc)" --Mdir "$obj" -o hje_tb \
       "${files[@]}" tb/hje_tb.sv > "$obj.log" 2>&1; then
    grep -E '^%Error' "$obj.log" | head -20
    echo "run_bench: build failed, see $obj.log"
    exit 1
  fi
}

passed=0
failed=0

# Run one case and judge it by its last line
run_case() {
  local binary=$1 run=$2 label=$3
  local log="$out/logs/$label.log"
  local start status seconds last reason
  start=$(date +%s.%N)
  status=0
  timeout "$run_seconds" "$binary" "+test=$run" "+period_ns=$period" > "$log" 2>&1 || status=$?
  seconds=$(python3 -c "import time; print(f'{time.time() - $start:.1f}')")
  last=$(grep -v '^- ' "$log" | tail -n 1 || true)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    passed=$((passed + 1))
    echo "run_bench: $label PASS (${seconds} s)"
  else
    failed=$((failed + 1))
    reason=$(grep -m 1 'BENCH FAIL' "$log" || true)
    [ -n "$reason" ] || reason="exit status $status, last line: $last"
    echo "run_bench: $label FAIL (${seconds} s) $reason"
  fi
  grep -E '^(FIGURE |rate: )' "$log" | sed 's/^/run_bench:   /' || true
}

if [ "$four_lanes" = 1 ]; then
  build 4 "$out/obj"
  for run in "${runs[@]}"; do
    run_case "$out/obj/hje_tb" "$run" "$run"
  done
fi

# Repeat the rate runs with three lanes, whose limit is 0.675 probes per cycle
build 3 "$out/obj3"
for run in workload same_bucket; do
  run_case "$out/obj3/hje_tb" "$run" "$run.lanes3"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
