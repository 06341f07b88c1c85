#!/usr/bin/env bash
# Show that each placed check fails on a bad input
set -euo pipefail

placed=${1:?usage: flow/check_demo.sh PLACED.odb}
flow_dir=${FLOW_DIR:-build/flow}
demo_dir=$flow_dir/demo
mkdir -p "$demo_dir"
openroad=(openroad -no_init -exit)
failures=0

# Expect a check to fail with a given message
expect_failure() {
  local label=$1 pattern=$2
  shift 2
  echo "demo: $label"
  if "$@" > "$demo_dir/$label.log" 2>&1; then
    echo "demo: $label passed, but it must fail"
    failures=$((failures + 1))
  elif ! grep -q -E -- "$pattern" "$demo_dir/$label.log"; then
    echo "demo: $label failed without '$pattern'"
    failures=$((failures + 1))
  else
    echo "demo: $label failed as expected: $(grep -m1 -E -- "$pattern" "$demo_dir/$label.log")"
  fi
}

# Make the damaged databases
for case in rotated_macro overlapping_macro open_supply wrong_edge strap_in_span; do
  DEMO_ODB=$placed DEMO_DIR=$demo_dir DEMO_CASE=$case "${openroad[@]}" flow/check_demo.tcl > "$demo_dir/$case.damage.log" 2>&1 || {
    echo "demo: could not write $case, see $demo_dir/$case.damage.log"
    exit 1
  }
  echo "demo: wrote $case"
done

# Make the damaged constraints
sed 's/\[get_ports ring_in\*\]/[get_ports ring_input*]/' constraints/hje_func.sdc > "$demo_dir/no_match.sdc"
grep -v 'set_output_delay.*ring_out' constraints/hje_func.sdc > "$demo_dir/unconstrained.sdc"

# Placed design check
expect_failure placed_rotated_macro "orientation R90" \
  env CHECK_ODB="$demo_dir/rotated_macro.odb" "${openroad[@]}" flow/check_placed.tcl
expect_failure placed_overlapping_macro "FAIL macros .* overlap" \
  env CHECK_ODB="$demo_dir/overlapping_macro.odb" "${openroad[@]}" flow/check_placed.tcl
expect_failure placed_open_supply "supply pins are unconnected" \
  env CHECK_ODB="$demo_dir/open_supply.odb" "${openroad[@]}" flow/check_placed.tcl
expect_failure placed_no_match "matches nothing" \
  env CHECK_ODB="$placed" CHECK_SDC="$demo_dir/no_match.sdc" "${openroad[@]}" flow/check_placed.tcl
expect_failure placed_unconstrained "check_setup reports problems" \
  env CHECK_ODB="$placed" CHECK_SDC="$demo_dir/unconstrained.sdc" "${openroad[@]}" flow/check_placed.tcl

# Floorplan check
expect_failure floorplan_rotated_macro "orientation R90" \
  env CHECK_ODB="$demo_dir/rotated_macro.odb" "${openroad[@]}" scripts/check_floorplan.tcl
expect_failure floorplan_wrong_edge "is not on the east edge" \
  env CHECK_ODB="$demo_dir/wrong_edge.odb" "${openroad[@]}" scripts/check_floorplan.tcl
expect_failure floorplan_strap_in_span "cross the ring pin spans" \
  env CHECK_ODB="$demo_dir/strap_in_span.odb" "${openroad[@]}" scripts/check_floorplan.tcl

if [[ $failures -ne 0 ]]; then
  echo "demo: $failures checks did not fail as they must"
  exit 1
fi
echo "demo: every check failed on its bad input"
