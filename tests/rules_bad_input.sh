#!/usr/bin/env bash
# ============================================================================
# rules_bad_input.sh  Rule script must refuse a LEF without spacing table
# ============================================================================
# usage: tests/rules_bad_input.sh [CASE_DIR]
# PNR names the place-and-route command (default: openroad -exit).
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
case_dir=${1:-$root/tests/cases/rules_bad_input}
pnr=${PNR:-openroad -exit}
expected='Metal5 has no SPACINGTABLE'

finish() {
    echo "rules_bad_input: $1"
    if [ "$1" = PASS ]; then
        echo "rules_bad_input: 1 passed, 0 failed"
        exit 0
    fi
    echo "rules_bad_input: 0 passed, 1 failed"
    exit 1
}

# Inputs
for file in "$case_dir/tech.lef" "$case_dir/cells.lef" "$root/flow/rules/product_rules.tcl"; do
    [ -f "$file" ] || finish "FAIL: missing $file"
done
command -v "${pnr%% *}" >/dev/null || finish "FAIL: ${pnr%% *} not found"

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Run
TECH_LEF="$case_dir/tech.lef" CELL_LEF="$case_dir/cells.lef" RULES_DIR="$work/rules" \
    $pnr "$root/flow/rules/product_rules.tcl" >"$work/log" 2>&1
status=$?

# Verdict
if [ $status -eq 0 ]; then
    tail -n 5 "$work/log"
    finish "FAIL: the rule script exited 0 on a LEF without a Metal5 spacing table"
fi
if ! grep -q "$expected" "$work/log"; then
    tail -n 5 "$work/log"
    finish "FAIL: exit $status without the message '$expected'"
fi
if [ -e "$work/rules/rules.tcl" ]; then
    finish "FAIL: rules.tcl was written"
fi
grep "$expected" "$work/log"
finish PASS
