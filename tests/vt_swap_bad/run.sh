#!/usr/bin/env bash
# The routed repair's own checks (flow/vt_swap.tcl) on a good input and on four bad ones
# The good case must pass, and each bad case must fail with its own error.
set -uo pipefail
cd "$(dirname "$0")/../.."
work=${VT_WORK:-build/vt_swap_bad}
mkdir -p "$work"
if [[ -z ${FLOW_HOME:-} ]]; then
  echo "vt_swap_bad: FAIL FLOW_HOME is not set"
  exit 1
fi

# An SL abstract whose AND2x2 has its A pin moved by one grid step
sl=$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
awk '/^MACRO AND2x2_ASAP7_75t_SL/ {inside = 1} inside && /^  PIN A/ {pin = 1}
     pin && /^[ \t]*RECT / && !done {$2 = sprintf("%.3f", $2 + 0.009); done = 1}
     {print}' "$sl" > "$work/bad_sl.lef"
if cmp -s "$sl" "$work/bad_sl.lef"; then
  echo "vt_swap_bad: FAIL the bad abstract could not be made"
  exit 1
fi

status=0
expect() {
  local case=$1 want=$2 pattern=$3
  VT_CASE=$case VT_BAD_LEF=$work/bad_sl.lef timeout 300 openroad -no_init -exit tests/vt_swap_bad/check.tcl \
    > "$work/$case.log" 2>&1
  local line
  line=$(grep '^vt_swap_bad: '"$case"' ' "$work/$case.log")
  if [[ $line == "vt_swap_bad: $case $want"* ]] && grep -qE "$pattern" "$work/$case.log"; then
    echo "PASS $case: $line"
  else
    echo "FAIL $case: expected '$want' with /$pattern/, got '${line:-no verdict}' (see $work/$case.log)"
    status=1
  fi
}
expect good passed 'flavor triplets have the same size'
expect shape failed 'flavor abstracts differ for 1 cells, e.g. AND2x2_ASAP7_75t_'
expect cell failed 'u1 changed from BUFx2_ASAP7_75t_L to BUFx4_ASAP7_75t_L, not a flavor swap'
expect moved failed 'u1 moved'
expect added failed 'instance count changed from 2 to 3'
exit $status
