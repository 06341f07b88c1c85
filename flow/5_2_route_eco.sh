#!/usr/bin/env bash
# Wire ECO on the routed database, then the router's rule check around it
# flow/5_2_route_eco.py moves the wires; flow/5_2_route_check.tcl checks the box around the moved wires on
# the database before and after; flow/route_drc_compare.py fails the stage when the check after lists a short
# or a violation that the check before does not. A failed stage leaves no database behind.
set -euo pipefail
flow_dir=${FLOW_DIR:-build/flow}
out=$flow_dir/5_2_route_eco.odb
rm -f "$out"
openroad -no_init -exit -python flow/5_2_route_eco.py
for stage in 5_2_detail_route 5_2_route_eco; do
  CHECK_DB=$flow_dir/$stage.odb CHECK_BOX=$flow_dir/5_2_route_eco.box CHECK_RPT=$flow_dir/${stage}_box_drc.rpt \
    openroad -no_init -exit flow/5_2_route_check.tcl
done
if ! python3 flow/route_drc_compare.py "$flow_dir/5_2_detail_route_box_drc.rpt" "$flow_dir/5_2_route_eco_box_drc.rpt"; then
  mv "$out" "$flow_dir/5_2_route_eco_failed.odb"
  exit 1
fi
