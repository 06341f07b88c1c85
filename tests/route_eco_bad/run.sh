#!/usr/bin/env bash
# The wire ECO's rule check comparison (flow/route_drc_compare.py) on a good input and on three bad ones
# The reports are written here in the router's format. The good case must pass; a short left, a new
# violation and an unread box line must each fail.
set -uo pipefail
cd "$(dirname "$0")/../.."
work=${ROUTE_ECO_WORK:-build/route_eco_bad}
mkdir -p "$work"

short='violation type: Short
	srcs: net:a net:b
	bbox = (180.9490, 18.5600) - (181.6110, 18.5920) on Layer M6'
keepout='violation type: Lef58EolKeepOut
	srcs: net:c
	bbox = (187.1930, 23.9040) - (187.2370, 23.9280) on Layer M4'
spacing='violation type: Metal Spacing
	srcs: net:b net:d
	bbox = (180.2000, 27.2640) - (180.2400, 27.2960) on Layer M6'
printf '%s\n%s\n' "$short" "$keepout" > "$work/before.rpt"
printf '%s\n' "$keepout" > "$work/good.rpt"
printf '%s\n%s\n' "$keepout" "$short" > "$work/short_left.rpt"
printf '%s\n%s\n' "$keepout" "$spacing" > "$work/new_violation.rpt"
printf '%s\n' "${keepout/on Layer M4/}" > "$work/unread.rpt"

status=0
expect() {
  local case=$1 want=$2 pattern=$3 code
  python3 flow/route_drc_compare.py "$work/before.rpt" "$work/$case.rpt" > "$work/$case.log" 2>&1
  code=$?
  if [[ $want == pass && $code -eq 0 ]] && grep -q "$pattern" "$work/$case.log"; then
    echo "route_eco_bad: $case passes, as it should"
  elif [[ $want == fail && $code -ne 0 ]] && grep -q "$pattern" "$work/$case.log"; then
    echo "route_eco_bad: $case fails, as it should: $(grep -m1 "$pattern" "$work/$case.log")"
  else
    echo "route_eco_bad: FAIL $case ended with status $code, against $want (log $work/$case.log)"
    status=1
  fi
}
expect good pass "route_drc_compare: PASS"
expect short_left fail "short left: ('Short'"
expect new_violation fail "new: ('Metal Spacing'"
expect unread fail "unread box line"
exit $status
