#!/usr/bin/env bash
# Hand-off views of the routed block
set -euo pipefail

flow_dir=${FLOW_DIR:-build/flow}
view_dir=${VIEW_DIR:-build/views}
mkdir -p "$view_dir"
rm -f "$view_dir"/*

# Copy the layout, netlist and constraints
cp "$flow_dir/6_final.gds" "$view_dir/hje.gds"
cp "$flow_dir/6_final.v" "$view_dir/hje.v"
cp constraints/hje_func.sdc constraints/hje_shift.sdc constraints/hje_grade.tcl "$view_dir/"

# Write the abstract
cat > "$view_dir/lef.tcl" <<TCL
read_db $flow_dir/6_final.odb
write_abstract_lef -bloat_occupied_layers $view_dir/hje.lef
TCL
openroad -no_init -exit "$view_dir/lef.tcl"

# Write one timing model per corner, each in a session of its own
for corner in slow fast; do
  echo "views: $corner corner"
  VIEW_CORNER=$corner VIEW_DIR=$view_dir FLOW_DIR=$flow_dir openroad -no_init -exit flow/views.tcl
done
ls -l "$view_dir"
