#!/usr/bin/env bash
# ============================================================================
# grant_wait_bad.sh  The grant-wait check on an arbiter that skips a turn
# ============================================================================
# Bit 19 of every arbiter's priority mask is inverted where the search reads
# it, in a copy of the RTL, as top mutant 24 does at bank 2. Review part 11
# must then fail on the checker's error.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build}
case $build in /*) ;; *) build=$root/$build ;; esac
work=$build/grant_wait_bad

rm -rf "$work"
mkdir -p "$work"
cp -a "$root/rtl" "$work/rtl"
sed -i 's/assign masked_request = request & priority_mask;/assign masked_request = request \& (priority_mask ^ (REQUESTS'"'"'(1) << 19));/' \
    "$work/rtl/lbp_round_robin.sv"
if ! grep -q "priority_mask ^" "$work/rtl/lbp_round_robin.sv"; then
    echo "grant_wait_bad: FAIL: the copy of lbp_round_robin.sv was not changed"
    exit 1
fi

RTL_ROOT=$work "$root/tests/arbiter/run_grant_wait.sh" "$work/run" "+test=review +part=11" >"$work/result.txt" 2>&1
status=$?
cat "$work/result.txt"
if [ $status -ne 0 ] && grep -q "granted twice while requester 19 waits" "$work/result.txt"; then
    echo "grant_wait_bad: PASS: the check failed on the changed arbiter"
    exit 0
fi
echo "grant_wait_bad: FAIL: the check passed the changed arbiter"
exit 1
