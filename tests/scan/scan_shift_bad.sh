#!/usr/bin/env bash
# ============================================================================
# scan_shift_bad.sh  Scan shift test must fail on a broken chain
# ============================================================================
# usage: tests/scan/scan_shift_bad.sh [CHAIN [POSITION]]
# The unedited partition netlist must pass. Then two copies must fail:
#   moved_scd   the netlist, with the scan input of the flop at POSITION of
#               CHAIN taken from two places before, so the chain loses one
#               flop (expected: a length one short)
#   swapped     the chain list, with two neighbouring flops of CHAIN
#               exchanged (expected: wrong flop readings, right length)
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build}
case $build in /*) ;; *) build=$root/$build ;; esac
chain=${1:-3}
position=${2:-200}
netlist=${STRIPE_NETLIST:-$build/stripe_pipeline/final/stripe_pipeline.v}
chains=${STRIPE_CHAINS:-$build/stripe_pipeline/place/scan_chains.txt}
work=$build/scan_shift/bad
run=$root/tests/scan/run_scan_shift.sh
passed=0
failed=0

record() {
    echo "scan_shift_bad: $1: $2"
    if [ "$2" = PASS ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
}

finish() {
    echo "scan_shift_bad: $passed passed, $failed failed"
    [ $failed -eq 0 ]
    exit
}

for file in "$netlist" "$chains"; do
    if [ ! -s "$file" ]; then
        record inputs "FAIL: missing $file"
        finish
    fi
done
rm -rf "$work"
mkdir -p "$work"

# ---------------------------------------------------------------------------
# Unedited netlist and list
# ---------------------------------------------------------------------------
STRIPE_NETLIST=$netlist STRIPE_CHAINS=$chains "$run" stripe_pipeline "$work/good" >"$work/good.log" 2>&1
if ! grep -q '^scan_shift: PASS: stripe_pipeline$' "$work/good.log"; then
    tail -n 20 "$work/good.log"
    record unedited "FAIL: the unedited netlist does not pass"
    finish
fi
echo "scan_shift_bad: the unedited netlist passes"

flop_at() {
    awk -v c="$chain" -v p="$1" '$1 == c && $2 == p { print $3 }' "$chains"
}
length=$(awk -v c="$chain" '$1 == c' "$chains" | wc -l)
flop=$(flop_at "$position")
source=$(flop_at "$((position - 2))")
neighbour=$(flop_at "$((position + 1))")
if [ "$position" -lt 2 ] || [ -z "$flop" ] || [ -z "$source" ] || [ -z "$neighbour" ]; then
    record edits "FAIL: chain $chain has no positions $((position - 2)) to $((position + 1))"
    finish
fi

# ---------------------------------------------------------------------------
# Scan input moved
# ---------------------------------------------------------------------------
FLOP="\\$flop " SOURCE="\\$source " awk '
    BEGIN { flop = ENVIRON["FLOP"]; source = ENVIRON["SOURCE"] }
    FNR == NR {
        if (index($0, source) && $0 ~ /^ *sg13g2_/) inside = 1
        if (inside && match($0, /\.Q\([^)]*\)/)) { net = substr($0, RSTART + 3, RLENGTH - 4); inside = 0 }
        next
    }
    index($0, flop) && $0 ~ /^ *sg13g2_/ { inside = 1 }
    inside && /\.SCD\(/ {
        if (net == "") { print "no Q net found for " source > "/dev/stderr"; exit 1 }
        sub(/\.SCD\([^)]*\)/, ".SCD(" net ")")
        inside = 0
    }
    { print }
' "$netlist" "$netlist" >"$work/stripe_pipeline.v"
changed=$(diff "$netlist" "$work/stripe_pipeline.v" | grep -c '^>')
echo "scan_shift_bad: chain $chain position $position ($flop) now shifts from position $((position - 2)) ($source)"
diff "$netlist" "$work/stripe_pipeline.v" | sed 's/^/scan_shift_bad:   /'

STRIPE_NETLIST=$work/stripe_pipeline.v STRIPE_CHAINS=$chains "$run" stripe_pipeline "$work/moved_scd" \
    >"$work/moved_scd.log" 2>&1
status=$?
grep -E 'scan_shift: chain [0-7]: |scan_shift: +[0-7] ' "$work/moved_scd.log"
expected="chain $chain: data arrives at scan_out\[$chain\] after $((length - 1)) shifts, expected $length"
if [ "$changed" -ne 1 ]; then
    record moved_scd "FAIL: the edit changed $changed lines, not 1"
elif [ $status -eq 0 ]; then
    record moved_scd "FAIL: the broken chain passed"
elif ! grep -q "$expected" "$work/moved_scd.log"; then
    record moved_scd "FAIL: exit $status without the message '$expected'"
else
    record moved_scd PASS
fi

# ---------------------------------------------------------------------------
# Two flops exchanged in the chain list
# ---------------------------------------------------------------------------
awk -v c="$chain" -v p="$position" -v first="$flop" -v second="$neighbour" '
    $1 == c && $2 == p { print c, p, second; next }
    $1 == c && $2 == p + 1 { print c, p + 1, first; next }
    { print }
' "$chains" >"$work/scan_chains.txt"
changed=$(diff "$chains" "$work/scan_chains.txt" | grep -c '^>')
echo "scan_shift_bad: chain $chain positions $position and $((position + 1)) exchanged in the chain list"

STRIPE_NETLIST=$netlist STRIPE_CHAINS=$work/scan_chains.txt "$run" stripe_pipeline "$work/swapped" \
    >"$work/swapped.log" 2>&1
status=$?
grep -E 'scan_shift: chain [0-7]: |scan_shift: +[0-7] ' "$work/swapped.log"
expected="chain $chain: [0-9]+ of [0-9]+ flop readings wrong"
if [ "$changed" -ne 2 ]; then
    record swapped "FAIL: the edit changed $changed lines, not 2"
elif [ $status -eq 0 ]; then
    record swapped "FAIL: the exchanged chain list passed"
elif ! grep -q -E "$expected" "$work/swapped.log"; then
    record swapped "FAIL: exit $status without the message '$expected'"
elif ! grep -q "scan_shift: chain $chain: data arrives" "$work/swapped.log" &&
     grep -q -E "^scan_shift: +$chain +$length +$length " "$work/swapped.log"; then
    record swapped PASS
else
    record swapped "FAIL: the length of chain $chain changed as well"
fi

finish
