#!/usr/bin/env bash
# Qeshm-UBD flow stage runner
set -euo pipefail

# Arguments: stage, checkpoint it writes, input files, then -- and the command
stage=$1
output=$2
shift 2
inputs=()
while [[ $1 != -- ]]; do
    inputs+=("$1")
    shift
done
shift
out_dir=$(dirname "$output")
stamp=$out_dir/stamps/$stage.sha256
mkdir -p "$out_dir/stamps"

# Skip the stage when its inputs' content is unchanged and its checkpoint is there
digest=$(sha256sum "${inputs[@]}" | sha256sum | cut -c1-64)
if [[ -f $stamp && -f $output && $(cat "$stamp") == "$digest" ]]; then
    echo "flow: $stage up to date"
    exit 0
fi
rm -f "$stamp"

# Run the stage and keep its log
echo "flow: $stage started"
start=$(date +%s)
if ! "$@" > "$out_dir/$stage.log" 2>&1; then
    grep -E "ERROR|Error" "$out_dir/$stage.log" | tail -20 || true
    echo "flow: $stage failed, see $out_dir/$stage.log"
    exit 1
fi
echo "flow: $stage done in $(( $(date +%s) - start )) s"
grep -E "^(figure|timing|scan|fanout|macros|grid|constraints|cells|floorplan): " "$out_dir/$stage.log" || true
echo "$digest" > "$stamp"
