#!/usr/bin/env bash
# ============================================================================
# run_reset_x.sh  Four-state reset simulation of RTL or partition netlist
# ============================================================================
# usage: tests/reset/run_reset_x.sh rtl|netlist [WORK_DIR]
# RTL_ROOT holds the RTL files that designs/lbp_top.json names (default: the
# checkout). STRIPE_NETLIST overrides the partition's final netlist. SIM,
# SIM_TOP and SIM_GATES come from tools/sim.mk.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
kind=${1:-}
build=${BUILD:-$root/build}
case $build in /*) ;; *) build=$root/$build ;; esac
work=${2:-$build/reset_x/$kind}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
rtl_root=${RTL_ROOT:-$root}
stripe_netlist=${STRIPE_NETLIST:-$build/stripe_pipeline/final/stripe_pipeline.v}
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
    rtl|netlist) ;;
    *) fail "kind must be rtl or netlist, not '$kind'" ;;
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
else
    inputs+=("$stripe_netlist")
fi
for file in "${inputs[@]}"; do
    [ -s "$file" ] || fail "missing or empty input $file"
done

# File list
mkdir -p "$work"
{
    echo "+define+FUNCTIONAL"
    [ "$kind" = netlist ] && echo "+define+RESET_LEVEL_NETLIST"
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
