#!/usr/bin/env bash
# Scan shift simulation
# Usage: tests/scan_shift/run.sh [--break] [NETLIST [CHAINS]], by default build/flow/6_final.v and
# build/flow/scan_chains.txt. With --break the test runs on a copy with one chain cut short and passes only if
# that chain alone fails.
set -uo pipefail
cd "$(dirname "$0")/../.."

broken=0
if [ "${1:-}" = "--break" ]; then
  broken=1
  shift
fi
if [ $# -gt 2 ]; then
  echo "usage: tests/scan_shift/run.sh [--break] [NETLIST [CHAINS]]"
  exit 2
fi
netlist=${1:-build/flow/6_final.v}
chains=${2:-build/flow/scan_chains.txt}
work=build/scan_shift
if [ $broken -eq 1 ]; then
  work=build/scan_shift/break
fi
started=$SECONDS

# Check the inputs and tools
for file in "$netlist" "$chains"; do
  [ -f "$file" ] || { echo "scan_shift: missing $file, so the test cannot run"; exit 1; }
done
for tool in python3 iverilog vvp timeout; do
  command -v $tool >/dev/null || { echo "scan_shift: $tool not found, so the test cannot run"; exit 1; }
done
if [ -z "${FLOW_HOME:-}" ]; then
  echo "scan_shift: FLOW_HOME is not set, so the cell models cannot be found"
  exit 1
fi
mkdir -p "$work"
rm -f "$work/trace.txt" "$work/broken_chain.txt"

# Write the testbench, the cell models and, for --break, the broken netlist
echo "scan_shift: netlist $netlist, chains $chains"
prepare=(python3 tests/scan_shift/scan_shift.py prepare --netlist "$netlist" --chains "$chains" --work "$work"
         --kit "$FLOW_HOME/platforms/asap7/verilog/stdcell" --macros macros)
if [ $broken -eq 1 ]; then
  prepare+=(--break)
fi
"${prepare[@]}" || exit 1

# Compile
# Icarus is used because it compiles the flat netlist in seconds and shifts it in about three minutes, which is
# less than Verilator's C++ build of the same netlist takes alone.
echo "scan_shift: compiling with $(iverilog -V 2>/dev/null | head -1)"
if ! timeout 900 iverilog -g2005 -o "$work/scan_shift.vvp" -s scan_shift_tb -c "$work/sources.txt" \
    >"$work/compile.log" 2>&1; then
  grep -iE 'error|sorry' "$work/compile.log" | head -20
  echo "scan_shift: Icarus could not compile the netlist (see $work/compile.log)"
  exit 1
fi

# Simulate
echo "scan_shift: simulating"
limit=${SCAN_SHIFT_TIMEOUT:-1200}
timeout "$limit" vvp -n "$work/scan_shift.vvp" 2>&1 | tee "$work/sim.log"
status=${PIPESTATUS[0]}
if [ "$status" -eq 124 ]; then
  echo "scan_shift: the simulation timed out after $limit s"
  exit 1
fi
if [ "$status" -ne 0 ]; then
  echo "scan_shift: vvp exited with $status, so the simulation did not finish"
  exit 1
fi
if ! grep -qE '^scan_shift: shifted [0-9]+ cycles$' "$work/sim.log"; then
  echo "scan_shift: the simulation ended before the last cycle"
  exit 1
fi

# Compare every chain
check=(python3 tests/scan_shift/scan_shift.py check --chains "$chains" --trace "$work/trace.txt")
if [ $broken -eq 1 ]; then
  check+=(--broken "$(cat "$work/broken_chain.txt")")
fi
status=0
"${check[@]}" || status=$?
echo "scan_shift: finished in $((SECONDS - started)) s"
exit $status
