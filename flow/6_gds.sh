#!/usr/bin/env bash
# GDS merge through OpenROAD-flow-scripts
set -euo pipefail

flow_dir=${FLOW_DIR:-build/flow}
work=$flow_dir/orfs_gds
results=$work/results/asap7/hje/base
: "${FLOW_HOME:?FLOW_HOME is not set}"

# Start from a clean work folder
rm -rf "$work"
mkdir -p "$results" "$work/logs/asap7/hje/base" "$work/reports/asap7/hje/base" "$work/objects/asap7/hje/base"
cp "$flow_dir/6_final.def" "$results/6_final.def"

# Merge the cells' layouts into the routed design
# The flow's KLayout technology finds its LEFs relative to the DEF, so the DEF sits in the flow's own results.
make -f "$FLOW_HOME/Makefile" \
  DESIGN_CONFIG="$PWD/flow/config.mk" \
  WORK_HOME="$PWD/$work" \
  do-gds

# Publish the GDS
cp "$results/6_final.gds" "$flow_dir/6_final.gds"
echo "gds: wrote $flow_dir/6_final.gds ($(stat -c %s "$flow_dir/6_final.gds") bytes)"
