#!/usr/bin/env bash
# ============================================================================
# tied_bad.sh  Spare check on a layout with a used spare left tied
# ============================================================================
# usage: tests/spares/tied_bad.sh ECO_DEF ECO_REPORT
# One input of the first spare that the ECO took is moved from its cone net
# back to its cluster's first tie net in a copy of the ECO's DEF. The spare
# check passes on the ECO's DEF and must fail on the copy.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
def=${1:-}
eco_report=${2:-}
build=${BUILD:-$root/build}
case $build in /*) ;; *) build=$root/$build ;; esac
work=$build/spares_bad
check_tool=${CHECK_TOOL:-}

fail() {
    echo "spares_bad: FAIL: $*"
    exit 1
}

[ -s "$def" ] || fail "no ECO layout '$def'"
[ -s "$eco_report" ] || fail "no ECO report '$eco_report'"
[ -n "$check_tool" ] || fail "CHECK_TOOL is not set"
spare=$(sed -n 's/^spare: \S* \S* takes \(\S*\),.*/\1/p' "$eco_report" | head -1)
[ -n "$spare" ] || fail "no spare taken in $eco_report"
cluster=${spare%_*_*}
mkdir -p "$work"

# Move "( SPARE A )" from its net into the net CLUSTER_low_0
python3 - "$def" "$work/tied.def" "$spare" "${cluster}_low_0" <<'PYTHON' || fail "the copy could not be edited"
import re
import sys

source, target, spare, tie = sys.argv[1:]
text = open(source).read()
pin = f"( {spare} A )"
if text.count(pin) != 1:
    sys.exit(f"{pin} appears {text.count(pin)} times")
text = text.replace(pin, "", 1)
head = re.search(rf"^\s*- {re.escape(tie)} ", text, re.M)
if head is None:
    sys.exit(f"no net {tie}")
text = text[:head.end()] + pin + " " + text[head.end():]
open(target, "w").write(text)
PYTHON

run_check() {
    env DEF_IN="$1" SPARE_PLAN="$root/flow/spares/stripe_pipeline.tcl" REPORT="$2" USED=any \
        $check_tool "$root/flow/checks/spares.tcl" >"$2.log" 2>&1
}

run_check "$def" "$work/good.rpt" || fail "the check fails on the ECO layout itself (see $work/good.rpt)"
echo "spares_bad: the ECO layout passes"
if run_check "$work/tied.def" "$work/tied.rpt"; then
    fail "the check passes with $spare/A tied"
fi
grep -q "FAIL $spare/A is still tied" "$work/tied.rpt" || fail "the check failed for another reason (see $work/tied.rpt)"
echo "spares_bad: $(grep -m 1 "FAIL $spare/A" "$work/tied.rpt")"
echo "spares_bad: PASS"
