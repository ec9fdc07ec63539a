#!/usr/bin/env bash
# ============================================================================
# stage.sh  Runs a flow stage when its inputs' content changed
# ============================================================================
# usage: flow/stage.sh STAMP INPUT... -- COMMAND...
# The stage is skipped when STAMP holds the hash of the inputs and the command
# from its last successful run. A missing input is an error.
set -euo pipefail

stamp=$1
shift

inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    inputs+=("$1")
    shift
done
if [ $# -eq 0 ]; then
    echo "stage.sh: no command after --" >&2
    exit 2
fi
shift

for input in "${inputs[@]}"; do
    if [ ! -e "$input" ]; then
        echo "stage.sh: missing input $input" >&2
        exit 2
    fi
done

hash=$( { printf '%s\n' "$*"; for input in "${inputs[@]}"; do printf '%s\n' "$input"; cat "$input"; done; } | sha256sum | cut -d' ' -f1)

if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
    echo "stage.sh: $(basename "$stamp" .stamp) is up to date"
    exit 0
fi

mkdir -p "$(dirname "$stamp")"
rm -f "$stamp"
"$@"
echo "$hash" > "$stamp"
