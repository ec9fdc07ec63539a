#!/usr/bin/env bash
# ============================================================================
# run_grant_wait.sh  Testbench runs with the arbiters' grant-wait checker
# ============================================================================
# usage: tests/arbiter/run_grant_wait.sh [WORK_DIR] [PLUSARGS]
# Runs every run of designs/lbp_top.json, or the one run that PLUSARGS names,
# on the top's RTL with tb/lbp_grant_wait_check.sv bound into each
# lbp_round_robin. RTL_ROOT holds the RTL files (default: the checkout). SIM,
# SIM_TOP and SIM_GATES come from tools/sim.mk. A run passes when the
# simulator exits 0 and the bench prints BENCH PASS.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build}
case $build in /*) ;; *) build=$root/$build ;; esac
work=${1:-$build/grant_wait}
only=${2:-}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
rtl_root=${RTL_ROOT:-$root}
sim=${SIM:-}
sim_top=${SIM_TOP:-}
sim_gates=${SIM_GATES:-}
time_limit=${GRANT_WAIT_TIME_LIMIT:-300}

fail() {
    echo "grant_wait: FAIL: $*"
    exit 1
}

[ -n "$sim" ] || fail "SIM is not set (tools/sim.mk)"
command -v "${sim%% *}" >/dev/null || fail "simulator ${sim%% *} not found"

# Inputs
design=$root/designs/lbp_top.json
rtl_files=$(tclsh "$root/flow/design_files.tcl" "$design" files) || fail "$design gives no file list"
bench_files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['bench']['files']))" "$design") ||
    fail "$design gives no bench files"
inputs=("$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v")
for file in $rtl_files; do
    inputs+=("$rtl_root/$file")
done
checker=""
for file in $bench_files; do
    # The checker goes ahead of the bench, from the bench's own folder
    if [ "$(basename "$file")" = lbp_tb.sv ]; then
        checker=$root/$(dirname "$file")/lbp_grant_wait_check.sv
        inputs+=("$checker")
    fi
    inputs+=("$root/$file")
done
[ -n "$checker" ] || fail "$design names no lbp_tb.sv, so the checker has no place in the build"
for file in "${inputs[@]}"; do
    [ -s "$file" ] || fail "missing or empty input $file"
done

mkdir -p "$work"
{
    echo "+define+FUNCTIONAL"
    printf '%s\n' "${inputs[@]}"
} >"$work/files.f"

# Runs
if [ -n "$only" ]; then
    runs=("$only")
else
    mapfile -t runs < <(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['bench']['plusargs']))" "$design")
fi
[ ${#runs[@]} -gt 0 ] || fail "no run to make"

passed=0
failed=0
for run in "${runs[@]}"; do
    name=$(echo "$run" | tr -d '+' | tr ' =' '_-')
    log=$work/$name.log
    timeout "$time_limit" $sim $sim_gates -f "$work/files.f" $sim_top lbp_tb $run >"$log" 2>&1
    status=$?
    checker=$(grep -c 'u_grant_wait_check' "$log")
    if [ $status -eq 0 ] && grep -q '^BENCH PASS' "$log" && [ "$checker" -eq 0 ]; then
        echo "grant_wait: PASS: $run"
        passed=$((passed + 1))
    else
        echo "grant_wait: FAIL: $run (simulator exit $status, $checker checker lines, log $log)"
        grep -m 3 'u_grant_wait_check' "$log" | sed 's/^/grant_wait:   /'
        failed=$((failed + 1))
    fi
done
echo "grant_wait: $passed passed, $failed failed"
[ $failed -eq 0 ]
