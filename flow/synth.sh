#!/usr/bin/env bash
# Synthesis through OpenROAD-flow-scripts
set -euo pipefail

flow_dir=${FLOW_DIR:-build/flow}
work=$flow_dir/orfs
results=$work/results/asap7/hje/base
: "${FLOW_HOME:?FLOW_HOME is not set}"

# Start from a clean work folder
# The flow's own make compares dates, so an old result would survive a change of content.
rm -rf "$work"
mkdir -p "$work"

# Run synthesis
# Yosys's ABC hangs with a long TMPDIR.
# DFFHQx4 has no scan twin, and the platform overwrites DONT_USE_CELLS unless it is given here.
export TMPDIR=/tmp
make -f "$FLOW_HOME/Makefile" \
  DESIGN_CONFIG="$PWD/flow/config.mk" \
  WORK_HOME="$PWD/$work" \
  NUM_CORES=8 \
  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*" \
  ${VERILOG_FILES:+VERILOG_FILES="$VERILOG_FILES"} \
  synth

# Publish the netlist and database
cp "$results/1_2_yosys.v" "$flow_dir/1_synth.v"
cp "$results/1_synth.odb" "$flow_dir/1_synth.odb"
cp "$work/reports/asap7/hje/base/synth_stat.txt" "$flow_dir/1_synth_stat.txt"

# Count the cells
openroad -no_init -exit flow/synth_report.tcl
