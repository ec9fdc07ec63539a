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
# The unedited top netlist must pass too. Then the same two edits are made
# at the end of the top's segment of CHAIN, on its entry flop scan_entry:
#   top_entry_moved     its scan input taken from two places before
#   top_entry_swapped   the entry flop and the one before it exchanged in the
#                       top's chain list
# TOP_NETLIST and TOP_CHAINS select the top's files. Without a top netlist
# the top cases fail.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build}
case $build in /*) ;; *) build=$root/$build ;; esac
chain=${1:-3}
position=${2:-200}
netlist=${STRIPE_NETLIST:-$build/stripe_pipeline/final/stripe_pipeline.v}
chains=${STRIPE_CHAINS:-$build/stripe_pipeline/place/scan_chains.txt}
top_netlist=${TOP_NETLIST:-$build/lbp_top/final/lbp_top.v}
top_chains=${TOP_CHAINS:-$build/lbp_top/place/scan_chains.txt}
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
# move_scd NETLIST FLOP SOURCE: the netlist with FLOP shifting from SOURCE
move_scd() {
    FLOP="\\$2 " SOURCE="\\$3 " awk '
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
' "$1" "$1"
}

# swap_list LIST CHAIN POSITION: the list with POSITION and the next exchanged
swap_list() {
    awk -v c="$2" -v p="$3" '
        $1 == c && $2 == p { first = $3; next }
        $1 == c && $2 == p + 1 { print c, p, $3; print c, p + 1, first; next }
        { print }
    ' "$1"
}

move_scd "$netlist" "$flop" "$source" >"$work/stripe_pipeline.v"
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
swap_list "$chains" "$chain" "$position" >"$work/scan_chains.txt"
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

# ---------------------------------------------------------------------------
# Top: the entry flop at the end of the top's segment
# ---------------------------------------------------------------------------
for file in "$top_netlist" "$top_chains"; do
    if [ ! -s "$file" ]; then
        record top_inputs "FAIL: missing $file"
        finish
    fi
done
TOP_NETLIST=$top_netlist TOP_CHAINS=$top_chains STRIPE_NETLIST=$netlist STRIPE_CHAINS=$chains \
    "$run" lbp_top "$work/top_good" >"$work/top_good.log" 2>&1
if ! grep -q '^scan_shift: PASS: lbp_top$' "$work/top_good.log"; then
    tail -n 20 "$work/top_good.log"
    record top_unedited "FAIL: the unedited top netlist does not pass"
    finish
fi
echo "scan_shift_bad: the unedited top netlist passes"

top_length=$(awk -v c="$chain" '$1 == c' "$top_chains" | wc -l)
total=$((top_length + 4 * length))
entry=$(awk -v c="$chain" -v p="$((top_length - 1))" '$1 == c && $2 == p { print $3 }' "$top_chains")
entry_source=$(awk -v c="$chain" -v p="$((top_length - 3))" '$1 == c && $2 == p { print $3 }' "$top_chains")
if [ "${entry%%\$*}" != "scan_entry[$chain]" ] || [ -z "$entry_source" ]; then
    record top_edits "FAIL: the top's segment of chain $chain does not end on scan_entry[$chain] ($entry)"
    finish
fi

# Scan input of the entry flop moved
move_scd "$top_netlist" "$entry" "$entry_source" >"$work/lbp_top.v"
changed=$(diff "$top_netlist" "$work/lbp_top.v" | grep -c '^>')
echo "scan_shift_bad: top chain $chain entry flop ($entry) now shifts from ($entry_source)"
diff "$top_netlist" "$work/lbp_top.v" | sed 's/^/scan_shift_bad:   /'

TOP_NETLIST=$work/lbp_top.v TOP_CHAINS=$top_chains STRIPE_NETLIST=$netlist STRIPE_CHAINS=$chains \
    "$run" lbp_top "$work/top_entry_moved" >"$work/top_entry_moved.log" 2>&1
status=$?
grep -E 'scan_shift: chain [0-7]: |scan_shift: +[0-7] ' "$work/top_entry_moved.log"
expected="chain $chain: data arrives at scan_out\[$chain\] after $((total - 1)) shifts, expected $total"
if [ "$changed" -ne 1 ]; then
    record top_entry_moved "FAIL: the edit changed $changed lines, not 1"
elif [ $status -eq 0 ]; then
    record top_entry_moved "FAIL: the broken chain passed"
elif ! grep -q "$expected" "$work/top_entry_moved.log"; then
    record top_entry_moved "FAIL: exit $status without the message '$expected'"
else
    record top_entry_moved PASS
fi

# Entry flop and the one before it exchanged in the top's chain list
swap_list "$top_chains" "$chain" "$((top_length - 2))" >"$work/top_scan_chains.txt"
changed=$(diff "$top_chains" "$work/top_scan_chains.txt" | grep -c '^>')
echo "scan_shift_bad: top chain $chain positions $((top_length - 2)) and $((top_length - 1)) exchanged in the chain list"

TOP_NETLIST=$top_netlist TOP_CHAINS=$work/top_scan_chains.txt STRIPE_NETLIST=$netlist STRIPE_CHAINS=$chains \
    "$run" lbp_top "$work/top_entry_swapped" >"$work/top_entry_swapped.log" 2>&1
status=$?
grep -E 'scan_shift: chain [0-7]: |scan_shift: +[0-7] ' "$work/top_entry_swapped.log"
expected="chain $chain: [0-9]+ of [0-9]+ flop readings wrong"
if [ "$changed" -ne 2 ]; then
    record top_entry_swapped "FAIL: the edit changed $changed lines, not 2"
elif [ $status -eq 0 ]; then
    record top_entry_swapped "FAIL: the exchanged chain list passed"
elif ! grep -q -E "$expected" "$work/top_entry_swapped.log"; then
    record top_entry_swapped "FAIL: exit $status without the message '$expected'"
elif ! grep -q "scan_shift: chain $chain: data arrives" "$work/top_entry_swapped.log" &&
     grep -q -E "^scan_shift: +$chain +$total +$total " "$work/top_entry_swapped.log"; then
    record top_entry_swapped PASS
else
    record top_entry_swapped "FAIL: the length of chain $chain changed as well"
fi

finish
