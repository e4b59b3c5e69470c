#!/usr/bin/env bash
# Usage: stage.sh NAME OUTPUT "INPUT FILES" "SETTINGS" COMMAND...
# The stage runs when the content of its inputs or its settings differ from its last good run, or its output is missing.
set -euo pipefail
name=$1
output=$2
inputs=$3
settings=$4
shift 4

stamp=$FLOW_BUILD/stamps/$name
log=$FLOW_BUILD/logs/$name.log
mkdir -p "$FLOW_BUILD/stamps" "$FLOW_BUILD/logs"

key=$({ sha256sum $inputs; echo "$settings"; } | sha256sum | cut -d' ' -f1)
if [ -e "$output" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$key" ]; then
    echo "$name: inputs unchanged"
    exit 0
fi

rm -f "$stamp"
start=$(date +%s)
if ! "$@" > "$log" 2>&1; then
    tail -n 30 "$log"
    echo "$name: FAILED after $(( $(date +%s) - start )) s, see $log"
    exit 1
fi
if [ ! -e "$output" ]; then
    echo "$name: $output was not written, see $log"
    exit 1
fi
echo "$key" > "$stamp"
echo "$name: done in $(( $(date +%s) - start )) s"
