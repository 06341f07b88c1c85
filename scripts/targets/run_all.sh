#!/usr/bin/env bash
# Target checks on one database
set -uo pipefail
cd "$(dirname "$0")/../.."

if [ $# -ne 1 ]; then
  echo "usage: scripts/targets/run_all.sh DATABASE.odb"
  exit 2
fi
export TARGET_ODB=$1
if [ ! -f "$TARGET_ODB" ]; then
  echo "run_all: database $TARGET_ODB does not exist"
  exit 1
fi
for tool in openroad iverilog python3 timeout; do
  command -v "$tool" >/dev/null || { echo "run_all: $tool not found"; exit 1; }
done

logs=${TARGET_WORK:-build/targets}/run
mkdir -p "$logs"
threads=${TARGET_THREADS:-4}
declare -A verdict
names=()

# Run one check and read its verdict from its last line
# A check that exits 0 without printing its own PASS line has not finished, and counts as failed.
run_check() {
  local name=$1 pass_line=$2
  shift 2
  local log=$logs/$name.log
  names+=("$name")
  echo "run_all: $name"
  timeout "${TARGET_TIMEOUT:-3600}" "$@" >"$log" 2>&1
  local status=$?
  grep -E '(PASS|FAIL)( |$)|^  [a-z]' "$log" | grep -v '_ASAP7_75t_' | tail -n 40
  if [ $status -eq 0 ] && [ "$(tail -n 1 "$log")" = "$pass_line" ]; then
    verdict[$name]=PASS
  elif grep -q "^${pass_line%PASS}FAIL" "$log"; then
    verdict[$name]=FAIL
  else
    verdict[$name]="could not run (exit $status, see $log)"
    grep -E '^(Error|reset_x):' "$log" | tail -n 3
  fi
}

run_check clock_skew_SS "clock_skew SS: PASS" \
  env TARGET_CORNER=SS openroad -exit -no_init -threads "$threads" scripts/targets/clock_skew.tcl
run_check clock_skew_FF "clock_skew FF: PASS" \
  env TARGET_CORNER=FF openroad -exit -no_init -threads "$threads" scripts/targets/clock_skew.tcl
run_check clock_transition_SS "clock_transition SS: PASS" \
  env TARGET_CORNER=SS openroad -exit -no_init -threads "$threads" scripts/targets/clock_transition.tcl
run_check clock_transition_TT "clock_transition TT: PASS" \
  env TARGET_CORNER=TT openroad -exit -no_init -threads "$threads" scripts/targets/clock_transition.tcl
run_check clock_transition_FF "clock_transition FF: PASS" \
  env TARGET_CORNER=FF openroad -exit -no_init -threads "$threads" scripts/targets/clock_transition.tcl
run_check shift_timing_SS "shift_timing SS: PASS" \
  env TARGET_CORNER=SS openroad -exit -no_init -threads "$threads" scripts/targets/shift_timing.tcl
run_check shift_timing_FF "shift_timing FF: PASS" \
  env TARGET_CORNER=FF openroad -exit -no_init -threads "$threads" scripts/targets/shift_timing.tcl
run_check clock_trunk "clock_trunk: PASS" \
  openroad -exit -no_init -threads "$threads" scripts/targets/clock_trunk.tcl
run_check slvt_share "slvt_share: PASS" \
  openroad -exit -no_init -threads "$threads" scripts/targets/slvt_share.tcl
run_check hold_share "hold_share: PASS" \
  openroad -exit -no_init -threads "$threads" scripts/targets/hold_share.tcl
run_check utilization "utilization: PASS" \
  openroad -exit -no_init -threads "$threads" scripts/targets/utilization.tcl
run_check scan_chains "scan_chains: PASS" \
  openroad -exit -no_init -threads "$threads" scripts/targets/scan_chains.tcl
run_check scan_select "scan_select: PASS" \
  openroad -exit -no_init -threads "$threads" scripts/targets/scan_select.tcl

# Simulate the RTL from an unknown start
# This one reads the RTL, not the database, and stands here because it is a target of its own.
run_check reset_x "RESET_X PASS" tests/reset_x/run.sh

# Summarize
failed=0
echo
echo "run_all: $TARGET_ODB"
for name in "${names[@]}"; do
  printf '  %-16s %s\n' "$name" "${verdict[$name]}"
  [ "${verdict[$name]}" = PASS ] || failed=$((failed + 1))
done
if [ $failed -gt 0 ]; then
  echo "run_all: $failed of ${#names[@]} checks failed or could not run"
  exit 1
fi
echo "run_all: all ${#names[@]} checks passed"
