#!/usr/bin/env bash
# Four-state reset simulation
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${OUT:-build/targets/reset_x}
mkdir -p "$out"

# Take the sources from the command line, else from design.json and the macro models
if [ $# -gt 0 ]; then
  sources=("$@")
else
  mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
  sources+=(macros/*.v)
fi
for file in "${sources[@]}"; do
  [ -f "$file" ] || { echo "reset_x: missing source $file, so the test cannot run"; exit 1; }
done
command -v iverilog >/dev/null || { echo "reset_x: iverilog not found, so the test cannot run"; exit 1; }

# Compile
# Icarus reports constructs that it cannot read as errors with file and line, and those stop the test.
echo "reset_x: compiling ${#sources[@]} sources with $(iverilog -V 2>/dev/null | head -1)"
if ! iverilog -g2012 -o "$out/reset_x.vvp" -s reset_x_tb tests/reset_x/reset_x_tb.sv "${sources[@]}" \
    >"$out/compile.log" 2>&1; then
  grep -E 'error|sorry' "$out/compile.log" | sort | uniq -c | sort -rn | head -20 || true
  echo "reset_x: Icarus could not compile the RTL, so the test cannot run (see $out/compile.log)"
  exit 1
fi

# Simulate
echo "reset_x: simulating"
status=0
timeout 600 vvp -n "$out/reset_x.vvp" >"$out/sim.log" 2>&1 || status=$?
cat "$out/sim.log"
if [ $status -ne 0 ]; then
  echo "reset_x: vvp exited with $status, so the test did not finish"
  exit 1
fi

# Repeat the testbench's verdict last
verdict=$(grep -E '^RESET_X (PASS|FAIL)$' "$out/sim.log" | tail -n 1)
if [ -z "$verdict" ]; then
  echo "reset_x: the simulation gave no verdict"
  exit 1
fi
echo "$verdict"
[ "$verdict" = "RESET_X PASS" ]
