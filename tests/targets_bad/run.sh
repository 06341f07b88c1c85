#!/usr/bin/env bash
# Target checks on bad inputs
set -uo pipefail
cd "$(dirname "$0")/../.."

if [ $# -ne 1 ]; then
  echo "usage: tests/targets_bad/run.sh BASE.odb"
  exit 2
fi
base=$1
work=${TARGET_WORK:-build/targets}/bad
mkdir -p "$work"
threads=${TARGET_THREADS:-4}
shown=0
missed=0

# Run a check and keep its log
run_target() {
  local log=$1 database=$2
  shift 2
  TARGET_ODB=$database timeout "${TARGET_TIMEOUT:-3600}" "$@" >"$log" 2>&1
}

# Read one figure's line from a log
figure_line() {
  grep -E "^$2 " "$1" | tail -n 1
}

# Expect a check to pass that figure on the base and fail it on the bad input
# A bad input that fails for another reason, or a base that already fails the figure, shows nothing. Where the
# base fails the figure too, a marker line that only the bad input's log holds can show the fault instead.
expect_failure() {
  local name=$1 figure=$2 marker=$3 bad=$4
  shift 4
  echo "targets_bad: $name"
  local base_log=$work/$name.base.log bad_log=$work/$name.bad.log
  run_target "$base_log" "$base" "$@"
  echo "  base: $(figure_line "$base_log" "$figure")"
  if ! figure_line "$base_log" "$figure" | grep -q 'PASS$'; then
    if [ -z "$marker" ] || grep -qE "$marker" "$base_log"; then
      echo "  not shown: the base does not pass this figure (see $base_log)"
      missed=$((missed + 1))
      return
    fi
    echo "  the base fails this figure too, so the bad input must add: $marker"
  fi
  run_target "$bad_log" "$bad" "$@"
  local status=$?
  echo "  bad:  $(figure_line "$bad_log" "$figure")"
  if [ -n "$marker" ]; then
    grep -E "$marker" "$bad_log" | head -n 1
  fi
  if [ $status -ne 0 ] && figure_line "$bad_log" "$figure" | grep -q 'FAIL$' \
      && { [ -z "$marker" ] || grep -qE "$marker" "$bad_log"; }; then
    echo "  shown: the check failed on the bad input (exit $status)"
    shown=$((shown + 1))
  else
    echo "  not shown: exit $status without the expected failure (see $bad_log)"
    missed=$((missed + 1))
  fi
}

# Make a bad database from the base
make_bad() {
  local script=$1 output=$2
  echo "targets_bad: making $output with $script"
  if ! TARGET_ODB=$base TARGET_BAD=$output openroad -exit -no_init -threads "$threads" "$script" \
      >"$output.log" 2>&1; then
    echo "  could not make the bad input (see $output.log)"
    return 1
  fi
  grep -E '^[a-z_]+: ' "$output.log" | tail -n 2
}

openroad_check() {
  echo openroad -exit -no_init -threads "$threads" "scripts/targets/$1.tcl"
}

# Delay one register's clock
if make_bad tests/targets_bad/late_clock.tcl "$work/late_clock.odb"; then
  expect_failure clock_skew "SS core_clk skew at [0-9]+ registers" "" "$work/late_clock.odb" \
    env TARGET_CORNER=SS $(openroad_check clock_skew)
else
  missed=$((missed + 1))
fi

# Time shift on the same late register
# Its scan input then changes before the late edge, which shift hold must show.
if [ -f "$work/late_clock.odb" ]; then
  expect_failure shift_timing "shift hold slack at SS" "late_clock_buffer" "$work/late_clock.odb" \
    env TARGET_CORNER=SS $(openroad_check shift_timing)
else
  missed=$((missed + 1))
fi

# Drive a leaf clock net from a weak buffer
# The net's name is matched in the check's list of worst pins, which holds names with brackets and dots.
if make_bad tests/targets_bad/weak_clock.tcl "$work/weak_clock.odb"; then
  net=$(sed -n 's/^weak_clock: net \([^ ]*\) with .*/\1/p' "$work/weak_clock.odb.log")
  net_pattern=$(printf '%s' "$net" | sed 's/[][\.*^$+?(){}|]/\\&/g')
  expect_failure clock_transition "SS clock pins over [0-9.]+ ps" "  net $net_pattern\$" "$work/weak_clock.odb" \
    env TARGET_CORNER=SS $(openroad_check clock_transition)
else
  missed=$((missed + 1))
fi

# Route a trunk net on M3
if make_bad tests/targets_bad/low_trunk.tcl "$work/low_trunk.odb"; then
  net=$(sed -n 's/^low_trunk: rerouted \([^ ]*\) on M3.*/\1/p' "$work/low_trunk.odb.log")
  expect_failure clock_trunk "trunk nets with wire below M6" "^  $net: " "$work/low_trunk.odb" \
    $(openroad_check clock_trunk)
else
  missed=$((missed + 1))
fi

# Swap cells to SLVT
if make_bad tests/targets_bad/slvt_swap.tcl "$work/slvt_swap.odb"; then
  expect_failure slvt_share "SLVT share of standard cells" "" "$work/slvt_swap.odb" $(openroad_check slvt_share)
else
  missed=$((missed + 1))
fi

# Repair hold far past need
if make_bad tests/targets_bad/hold_repair.tcl "$work/hold_repair.odb"; then
  expect_failure hold_share "hold buffer share of standard cell area" "" "$work/hold_repair.odb" \
    $(openroad_check hold_share)
else
  missed=$((missed + 1))
fi

# Crowd the core
if make_bad tests/targets_bad/crowd_core.tcl "$work/crowd_core.odb"; then
  expect_failure utilization "utilization of the core" "" "$work/crowd_core.odb" $(openroad_check utilization)
else
  missed=$((missed + 1))
fi

# Leave scan_en free in the func constraints
# The flow's constraints leave scan_en free, so no SE pin is held at 0 and the proof of the func mode's false
# path into the SI pins must fail on them.
echo "targets_bad: scan_select"
figure="scan flip-flops whose SE is not held at 0"
run_target "$work/scan_select.base.log" "$base" $(openroad_check scan_select)
base_status=$?
echo "  base: $(figure_line "$work/scan_select.base.log" "$figure")"
TARGET_SDC=constraints/hje_flow.sdc run_target "$work/scan_select.bad.log" "$base" $(openroad_check scan_select)
status=$?
echo "  bad:  $(figure_line "$work/scan_select.bad.log" "$figure")"
if [ $base_status -eq 0 ] && figure_line "$work/scan_select.base.log" "$figure" | grep -q 'PASS$' \
    && [ $status -ne 0 ] && figure_line "$work/scan_select.bad.log" "$figure" | grep -q 'FAIL$'; then
  echo "  shown: the check failed with scan_en free (exit $status)"
  shown=$((shown + 1))
else
  echo "  not shown: base exit $base_status, bad exit $status (see $work/scan_select.*.log)"
  missed=$((missed + 1))
fi

# Break the scan chains of a small netlist
# Each variant of the generated netlist has one fault, and the good one is the base for all of them.
python3 tests/targets_bad/scan_netlist.py good "$work/scan_good.v" >/dev/null
saved_base=$base
base=$work/scan_good.v
for variant in unbalanced:"longest chain over shortest" \
    no_lockup:"domain changes without one lockup latch" \
    wrong_lockup:"lockup latches not on the launching clock" \
    unchained:"flip-flops in no chain" \
    sync_end:"chains ending on a synchronizer first stage" \
    swapped_out:"chains from scan_in to their own scan_out"; do
  name=${variant%%:*}
  python3 tests/targets_bad/scan_netlist.py "$name" "$work/scan_$name.v" >/dev/null
  expect_failure "scan_$name" "${variant#*:}" "" "$work/scan_$name.v" $(openroad_check scan_chains)
done
base=$saved_base

# Simulate a ring without reset
# The ring's stages then hold unknowns after the reset, and ring_out shows them.
echo "targets_bad: reset_x"
mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
cat >"$work/hje_ring_no_reset.sv" <<'EOF'
// Ring segment without reset, for the bad-input run only
module hje_ring (
  input  logic         clk,
  input  logic         rst,
  input  logic [543:0] ring_in,
  output logic [543:0] ring_out
);
  logic [543:0] stage1;
  always_ff @(posedge clk) begin
    if (!rst) begin
      stage1 <= ring_in;
      ring_out <= stage1;
    end
  end
endmodule
EOF
sources=("${sources[@]/rtl\/hje_ring.sv/$work/hje_ring_no_reset.sv}")

# Take stand-ins for files that Icarus cannot read, where given as ORIGINAL=STAND_IN pairs
for pair in ${RESET_X_STAND_INS:-}; do
  sources=("${sources[@]/${pair%%=*}/${pair#*=}}")
done
OUT=$work/reset_x tests/reset_x/run.sh "${sources[@]}" macros/*.v >"$work/reset_x.bad.log" 2>&1
status=$?
if [ $status -ne 0 ] && grep -q '^RESET_X FAIL' "$work/reset_x.bad.log" && grep -q 'ring_out is unknown' "$work/reset_x.bad.log"; then
  grep -m 1 'ring_out is unknown' "$work/reset_x.bad.log"
  echo "  shown: the simulation failed on a ring without reset"
  shown=$((shown + 1))
else
  tail -n 3 "$work/reset_x.bad.log"
  echo "  not shown: exit $status without an unknown ring_out (see $work/reset_x.bad.log)"
  missed=$((missed + 1))
fi

echo "targets_bad: $shown shown, $missed not shown"
[ $missed -eq 0 ]
