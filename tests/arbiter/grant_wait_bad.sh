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
# A copy of the design's RTL files under the paths that the design
# description names, so that run_grant_wait.sh finds them under RTL_ROOT
design=$root/designs/lbp_top.json
files=$(tclsh "$root/flow/design_files.tcl" "$design" files) || {
    echo "grant_wait_bad: FAIL: $design gives no file list"
    exit 1
}
arbiter=""
for file in $files; do
    if [ ! -s "$root/$file" ]; then
        echo "grant_wait_bad: FAIL: missing or empty $root/$file (make sources)"
        exit 1
    fi
    mkdir -p "$work/$(dirname "$file")"
    cp "$root/$file" "$work/$file"
    case $file in
        */lbp_round_robin.sv) arbiter=$work/$file ;;
    esac
done
if [ -z "$arbiter" ]; then
    echo "grant_wait_bad: FAIL: $design names no lbp_round_robin.sv"
    exit 1
fi
sed -i 's/assign masked_request = request & priority_mask;/assign masked_request = request \& (priority_mask ^ (REQUESTS'"'"'(1) << 19));/' \
    "$arbiter"
if ! grep -q "priority_mask ^" "$arbiter"; then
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
