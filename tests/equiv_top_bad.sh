#!/usr/bin/env bash
# ============================================================================
# equiv_top_bad.sh  Top equivalence must fail on bad inputs
# ============================================================================
# usage: tests/equiv_top_bad.sh
# The unedited top netlist must pass. Then each case must fail:
#   gate_changed  a copy of the netlist with one gate edited by the case's
#                 sed script (expected: not equivalent)
#   no_answer     the unedited netlist under the case's proof budget
#                 (expected: no answer within the budget)
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cases=$root/tests/cases/equiv_top_bad
build=${BUILD:-$root/build}
case $build in /*) ;; *) build=$root/$build ;; esac
netlist=${NETLIST:-$build/lbp_top/final/lbp_top.v}
case $netlist in /*) ;; *) netlist=$root/$netlist ;; esac
work=$build/equiv/bad
passed=0
failed=0

record() {
    echo "equiv_top_bad: $1: $2"
    if [ "$2" = PASS ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
}

finish() {
    echo "equiv_top_bad: $passed passed, $failed failed"
    [ $failed -eq 0 ]
    exit
}

# prove NAME NETLIST [VARIABLE=VALUE...]: the top's proof in a folder of its own
prove() {
    local name=$1 file=$2
    shift 2
    env "$@" make -C "$root" --no-print-directory equiv-top BUILD="$build" \
        EQUIV_TOP_NETLIST="$file" EQUIV_WORK="$work/$name" >"$work/$name.log" 2>&1
}

if [ ! -s "$netlist" ]; then
    record inputs "FAIL: missing $netlist"
    finish
fi
rm -rf "$work"
mkdir -p "$work"

# ---------------------------------------------------------------------------
# Unedited netlist
# ---------------------------------------------------------------------------
prove unedited "$netlist"
status=$?
grep '^equiv:' "$work/unedited.log"
if [ $status -ne 0 ] || ! grep -q '^equiv: lbp_top PASSED$' "$work/unedited.log"; then
    record unedited "FAIL: the unedited netlist does not pass"
    finish
fi
echo "equiv_top_bad: the unedited netlist passes"

# ---------------------------------------------------------------------------
# One gate changed
# ---------------------------------------------------------------------------
sed -f "$cases/gate_changed.sed" "$netlist" >"$work/gate_changed.v"
diff "$netlist" "$work/gate_changed.v" | sed 's/^/equiv_top_bad:   /'
changed=$(diff "$netlist" "$work/gate_changed.v" | grep -c '^>')
prove gate_changed "$work/gate_changed.v"
status=$?
grep '^equiv:' "$work/gate_changed.log"
if [ "$changed" -ne 1 ]; then
    record gate_changed "FAIL: the edit changed $changed lines, not 1"
elif [ $status -eq 0 ]; then
    record gate_changed "FAIL: the edited netlist passed"
elif ! grep -q '^equiv: lbp_top FAILED: not equivalent ' "$work/gate_changed.log"; then
    record gate_changed "FAIL: exit $status without the verdict 'not equivalent'"
else
    record gate_changed PASS
fi

# ---------------------------------------------------------------------------
# Proof that does not finish
# ---------------------------------------------------------------------------
mapfile -t settings < <(grep -v -e '^#' -e '^$' "$cases/no_answer.env")
prove no_answer "$netlist" "${settings[@]}"
status=$?
grep '^equiv:' "$work/no_answer.log"
if [ $status -eq 0 ]; then
    record no_answer "FAIL: the proof passed under ${settings[*]}"
elif ! grep -q '^equiv: lbp_top FAILED: no answer within the budget ' "$work/no_answer.log"; then
    record no_answer "FAIL: exit $status without the verdict 'no answer within the budget'"
else
    record no_answer PASS
fi

finish
