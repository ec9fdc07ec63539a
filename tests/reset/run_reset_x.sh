#!/usr/bin/env bash
# ============================================================================
# run_reset_x.sh  Four-state reset simulation of RTL or netlists
# ============================================================================
# usage: tests/reset/run_reset_x.sh rtl|netlist|top-netlist [WORK_DIR]
# rtl is the top's RTL, netlist the partition's netlist alone, and
# top-netlist the top's netlist with the partition's in its four instances.
# RTL_ROOT holds the RTL files that designs/lbp_top.json names (default: the
# checkout). STRIPE_NETLIST and TOP_NETLIST override the final netlists.
# SIM, SIM_TOP and SIM_GATES come from tools/sim.mk.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
kind=${1:-}
build=${BUILD:-$root/build}
case $build in /*) ;; *) build=$root/$build ;; esac
work=${2:-$build/reset_x/$kind}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
rtl_root=${RTL_ROOT:-$root}
stripe_netlist=${STRIPE_NETLIST:-$build/stripe_pipeline/final/stripe_pipeline.v}
top_netlist=${TOP_NETLIST:-$build/lbp_top/final/lbp_top.v}
sim=${SIM:-}
sim_top=${SIM_TOP:-}
sim_gates=${SIM_GATES:-}
time_limit=${RESET_TIME_LIMIT:-600}

fail() {
    echo "reset_x: FAIL: $*"
    echo "reset_x: 0 passed, 1 failed"
    exit 1
}

case $kind in
    rtl|netlist|top-netlist) ;;
    *) fail "kind must be rtl, netlist or top-netlist, not '$kind'" ;;
esac
[ -n "$sim" ] || fail "SIM is not set (tools/sim.mk)"
command -v "${sim%% *}" >/dev/null || fail "simulator ${sim%% *} not found"

# Inputs
cells=$kit/sg13g2_stdcell/verilog
sram=$kit/sg13g2_sram/verilog
inputs=("$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" "$root/tests/reset/reset_x_tb.sv")
if [ "$kind" = rtl ]; then
    rtl_files=$(tclsh "$root/flow/design_files.tcl" "$root/designs/lbp_top.json" files) ||
        fail "designs/lbp_top.json gives no file list"
    [ -n "$rtl_files" ] || fail "designs/lbp_top.json lists no files"
    for file in $rtl_files; do
        inputs+=("$rtl_root/$file")
    done
    inputs+=("$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v")
elif [ "$kind" = netlist ]; then
    inputs+=("$stripe_netlist")
else
    inputs+=("$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
             "$top_netlist" "$stripe_netlist")
fi
for file in "${inputs[@]}"; do
    [ -s "$file" ] || fail "missing or empty input $file"
done

# File list
mkdir -p "$work"
{
    echo "+define+FUNCTIONAL"
    [ "$kind" = netlist ] && echo "+define+RESET_LEVEL_NETLIST"
    [ "$kind" = top-netlist ] && echo "+define+RESET_LEVEL_TOP_NETLIST"
    printf '%s\n' "${inputs[@]}"
} >"$work/files.f"

# Run
start=$(date +%s.%N)
timeout "$time_limit" $sim $sim_gates -f "$work/files.f" $sim_top reset_x_tb >"$work/sim.log" 2>&1
status=$?
seconds=$(awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN { printf "%.1f", end - start }')
grep '^reset_x:' "$work/sim.log"
echo "reset_x: simulator exit $status after $seconds s, log $work/sim.log"

# Verdict
[ $status -ne 124 ] || fail "time limit of $time_limit s reached"
if [ $status -ne 0 ] || ! grep -q '^RESET X PASS$' "$work/sim.log" || grep -q '^RESET X FAIL$' "$work/sim.log"; then
    grep -v '^reset_x:' "$work/sim.log" | tail -n 20
    fail "$kind"
fi
echo "reset_x: PASS: $kind"
echo "reset_x: 1 passed, 0 failed"
