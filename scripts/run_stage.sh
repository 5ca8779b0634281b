#!/bin/bash
# ==============================================================================
# run_stage.sh  run one flow step into its log
# ==============================================================================
# usage: run_stage.sh LOG COMMAND...

log=$1
shift
mkdir -p "$(dirname "$log")"

start=$(date +%s)
"$@" > "$log" 2>&1
status=$?
elapsed=$(( $(date +%s) - start ))
echo "elapsed ${elapsed} s, exit ${status}" >> "$log"

if [ $status -ne 0 ]; then
    tail -n 25 "$log" >&2
    echo "run_stage.sh: $* failed, see $log" >&2
    exit $status
fi
echo "$(basename "$log" .log): ${elapsed} s"
