#!/usr/bin/env bash
# Content-keyed stage runner
#
# Usage: flow/run_stage.sh NAME OUTPUT INPUT... -- COMMAND...
# The stage runs again when the hash of its inputs and command differs from the one that made OUTPUT.
set -euo pipefail

name=$1
output=$2
shift 2
inputs=()
while [[ $# -gt 0 && $1 != -- ]]; do
  inputs+=("$1")
  shift
done
if [[ $# -lt 2 ]]; then
  echo "run_stage: $name has no command after --" >&2
  exit 2
fi
shift

flow_dir=${FLOW_DIR:-build/flow}
mkdir -p "$flow_dir/logs"
key_file=$flow_dir/$name.key
log_file=$flow_dir/logs/$name.log

# Hash the inputs
for file in "${inputs[@]}"; do
  if [[ ! -f $file ]]; then
    echo "run_stage: $name needs $file, which does not exist" >&2
    exit 1
  fi
done
key=$({ sha256sum "${inputs[@]}"; echo "$*"; } | sha256sum | cut -d' ' -f1)

# Skip a stage whose key is unchanged
if [[ -f $output && -f $key_file && $(cat "$key_file") == "$key" ]]; then
  echo "run_stage: $name is up to date"
  exit 0
fi

# Run the stage
echo "run_stage: running $name ($*)"
rm -f "$key_file"
start=$(date +%s)
set +e
"$@" 2>&1 | tee "$log_file"
status=${PIPESTATUS[0]}
set -e
if [[ $status -ne 0 ]]; then
  echo "run_stage: $name failed with status $status, see $log_file" >&2
  exit "$status"
fi
if [[ ! -f $output ]]; then
  echo "run_stage: $name ended without writing $output" >&2
  exit 1
fi
echo "$key" > "$key_file"
echo "run_stage: $name done in $(( $(date +%s) - start )) s"
