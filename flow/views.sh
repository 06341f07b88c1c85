#!/usr/bin/env bash
# Hand-off views of the routed block
set -euo pipefail

flow_dir=${FLOW_DIR:-build/flow}
view_dir=${VIEW_DIR:-build/views}
python=${PYTHON_EXE:-python3}
export FLOW_DIR=$flow_dir VIEW_DIR=$view_dir
openroad_run() {
  local log=$1
  shift
  if ! openroad -no_init -exit "$@" > "$view_dir/logs/$log.log" 2>&1; then
    tail -20 "$view_dir/logs/$log.log"
    echo "views: FAIL $log, see $view_dir/logs/$log.log"
    exit 1
  fi
  grep '^views:' "$view_dir/logs/$log.log" || true
}
# Sessions that share nothing run side by side, VIEW_JOBS at a time (default 4, about 5 GB each); each
# corner still has a session of its own. wait_all fails if any of them failed.
view_jobs=${VIEW_JOBS:-4}
pids=()
start() {
  while (( $(jobs -rp | wc -l) >= view_jobs )); do
    sleep 2
  done
  "$@" &
  pids+=($!)
}
wait_all() {
  local failed=0 pid
  for pid in "${pids[@]}"; do
    wait "$pid" || failed=1
  done
  pids=()
  if (( failed )); then
    echo "views: FAIL a session above failed"
    exit 1
  fi
}

# Check the routed database
# The GDS and the netlist must have been written from the final database, not left from an earlier run.
for file in 6_final.odb 6_final.gds 6_final.v; do
  if [[ ! -f $flow_dir/$file ]]; then
    echo "views: FAIL $flow_dir/$file is missing"
    exit 1
  fi
done
for file in 6_final.gds 6_final.v; do
  if [[ $flow_dir/$file -ot $flow_dir/6_final.odb ]]; then
    echo "views: FAIL $flow_dir/$file is older than $flow_dir/6_final.odb"
    exit 1
  fi
done
rm -rf "${view_dir:?}"
mkdir -p "$view_dir/logs" "$view_dir/derated"

# Copy the layout and the netlist
cp "$flow_dir/6_final.gds" "$view_dir/hje.gds"
cp "$flow_dir/6_final.v" "$view_dir/hje.v"

# Extract the parasitics
# One extraction serves every corner, so the TT and FF files are links to the SS one.
echo "views: parasitics"
openroad_run spef flow/views_spef.tcl
ln -f "$view_dir/hje_ss.spef" "$view_dir/hje_tt.spef"
ln -f "$view_dir/hje_ss.spef" "$view_dir/hje_ff.spef"

# Derate the cell views and the parasitics by the grade
# The grade is read at each corner, and its early and late factors scale copies of that corner's views.
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
derate() {
  "$python" scripts/views/derate.py "$@" > /dev/null
}
derate_corner() {
  local corner=$1 factors side group flavor source_lib target_lib macro
  factors=$(SIGNOFF_CORNER=$corner tclsh flow/views_grade.tcl constraints/hje_grade.tcl | tail -1)
  echo "views: $corner grade $factors"
  declare -A factor="($(echo "$factors" | sed -E 's/(\S+) (\S+)/[\1]=\2/g'))"
  for side in early late; do
    mkdir -p "$view_dir/derated/$corner/$side"
    for group in AO_211120 INVBUF_220122 OA_211120 SEQ_220123 SIMPLE_211120; do
      for flavor in L R SL; do
        source_lib=$(ls "$lib_dir"/asap7sc7p5t_${group%_*}_${flavor}VT_${corner}_nldm_${group#*_}.lib*)
        target_lib=$view_dir/derated/$corner/$side/$(basename "${source_lib%.gz}")
        derate liberty "${factor[cell_$side]}" "$source_lib" "$target_lib" --suffix "_$side"
      done
    done
    for macro in fakeram7_256x256 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64; do
      derate liberty "${factor[macro_$side]}" "$lib_dir/$macro.lib" "$view_dir/derated/$corner/$side/$macro.lib" --suffix "_$side"
    done
  done
  # One extraction serves every corner, and the grade gives the wires the same derates at each corner, so the
  # parasitics are derated once, with the FF corner's factors.
  if [[ $corner == FF ]]; then
    for side in early late; do
      derate spef "${factor[net_$side]}" "$view_dir/hje_ss.spef" "$view_dir/derated/hje_$side.spef"
    done
  fi
}
for corner in SS TT FF; do
  start derate_corner "$corner"
done
wait_all

# Write one timing model per corner, each in a session of its own
# The FF model is the hold view. Its output arcs come from a second model timed on the early views alone, so
# that they give the earliest clock-to-output.
for corner in SS TT FF; do
  echo "views: $corner model"
  VIEW_CORNER=$corner VIEW_MODEL=$view_dir/hje_${corner,,}.lib start openroad_run "model_$corner" flow/views.tcl
done
VIEW_CORNER=FF VIEW_LATE=early VIEW_MODEL=$view_dir/derated/hje_ff_hold.lib \
  start openroad_run model_FF_hold flow/views.tcl
wait_all
"$python" scripts/views/hold_outputs.py "$view_dir/hje_ff.lib" "$view_dir/derated/hje_ff_hold.lib" \
  "$view_dir/derated/hje_ff.lib"
mv "$view_dir/derated/hje_ff.lib" "$view_dir/hje_ff.lib"

# Compare each model with the block's own timing
# The reset ports are bounded by set_max_delay -ignore_clock_latency, which a model arc cannot carry.
status=0
for corner in SS TT FF; do
  echo "views: $corner port timing"
  VIEW_CORNER=$corner VIEW_PORTS=$view_dir/ports_${corner,,}.tsv start openroad_run "ports_$corner" flow/views_ports.tcl
done
# The abstract, the constraint files and the pin map read the database alone, beside the port timing.
echo "views: abstract"
start openroad_run lef flow/views_lef.tcl
for mode in func shift; do
  echo "views: $mode constraints"
  VIEW_MODE=$mode start openroad_run "sdc_$mode" flow/views_sdc.tcl
done
echo "views: pin map"
VIEWS_ODB=$flow_dir/6_final.odb VIEWS_PIN_MAP=$view_dir/pin_map.rst start openroad_run pins flow/views_pins.tcl
wait_all
for corner in SS TT FF; do
  name=hje_${corner,,}
  hold=()
  if [[ $corner == FF ]]; then
    hold=(--hold-model --inform 'input setup=the FF model carries the late clock derate (1.1235) on data too')
  fi
  "$python" scripts/views/compare_models.py "$view_dir/$name.lib" "$view_dir/ports_${corner,,}.tsv" \
    --label "$corner" "${hold[@]}" \
    --exempt '*_rst_n=the constraints bound the reset ports by set_max_delay -ignore_clock_latency' \
    | tee "$view_dir/compare_${corner,,}.txt" || status=1
done

# Mark the timing models as generated
for corner in SS TT FF; do
  model=$view_dir/hje_${corner,,}.lib
  { echo "/* Generated by 'make views' (flow/views.sh) from the flow folder's 6_final.odb at $corner, with the long-life"
    echo "   grade's derates in its arcs. Do not edit. */"
    cat "$model"; } > "$model.new"
  mv "$model.new" "$model"
done

# Read every view back
echo "views: read back"
openroad_run check flow/views_check.tcl
for mode in func shift; do
  sdc=$view_dir/hje_$mode.sdc
  if grep -nE '/opt/signoff|env\(|flow_scan_free|clock_tree_built|at_mean_arrival|^\s*source ' "$sdc"; then
    echo "views: FAIL $sdc refers to the flow"
    exit 1
  fi
  VIEW_MODE=$mode openroad_run "sdc_check_$mode" flow/views_sdc_check.tcl
  if sed -n '/reading the .* constraints/,/constraints read back/p' "$view_dir/logs/sdc_check_$mode.log" \
      | grep -E '\[(WARNING|ERROR) |^Error'; then
    echo "views: FAIL $sdc reads with warnings"
    exit 1
  fi
done
read -r width height < <(awk '/^  SIZE/ {print $2, $4}' "$view_dir/hje.lef")
"$python" scripts/views/check_gds.py "$view_dir/hje.gds" hje "$width" "$height"

rm -rf "$view_dir/derated"
ls -l "$view_dir"
if (( status )); then
  echo "views: FAIL a timing model differs from the block's own timing"
  exit 1
fi

# Copy the committed views
# VIEW_COMMIT names the folder that keeps them (views), and is left unset for a trial.
if [[ -n ${VIEW_COMMIT:-} ]]; then
  cp "$view_dir/hje.lef" "$view_dir"/hje_{ss,tt,ff}.lib "$VIEW_COMMIT/"
  cp "$view_dir/pin_map.rst" doc/pin_map.rst
  echo "views: copied the abstract and the timing models to $VIEW_COMMIT, and the pin map to doc"
fi
echo "views: PASS"
