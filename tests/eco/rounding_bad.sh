#!/usr/bin/env bash
# ============================================================================
# rounding_bad.sh  The rounding run on release 1.4's RTL
# ============================================================================
# usage: tests/eco/rounding_bad.sh ECO_SOURCES [WORK_DIR]
# +test=rounding of the patched testbench and model must pass on the patched
# RTL in ECO_SOURCES and fail on the RTL of rtl/, which rounds halves up.
# SIM, SIM_TOP and SIM_GATES come from tools/sim.mk.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
eco=${1:-}
build=${BUILD:-$root/build}
case $build in /*) ;; *) build=$root/$build ;; esac
work=${2:-$build/rounding_bad}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
sim=${SIM:-}
sim_top=${SIM_TOP:-}
sim_gates=${SIM_GATES:-}

fail() {
    echo "rounding_bad: FAIL: $*"
    exit 1
}

[ -n "$eco" ] && [ -d "$eco" ] || fail "no patched sources in '$eco' (make eco-sources)"
[ -n "$sim" ] || fail "SIM is not set (tools/sim.mk)"
command -v "${sim%% *}" >/dev/null || fail "simulator ${sim%% *} not found"

design=$root/designs/lbp_top.json
rtl_files=$(tclsh "$root/flow/design_files.tcl" "$design" files) || fail "$design gives no file list"
bench_files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['bench']['files']))" "$design") ||
    fail "$design gives no bench files"

# One run of +test=rounding with the RTL of RTL_DIR: exit status of the run
rounding_run() {
    local name=$1 rtl_dir=$2
    local inputs=("$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
                  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
                  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v")
    for file in $rtl_files; do
        inputs+=("$rtl_dir/$file")
    done
    for file in $bench_files; do
        inputs+=("$eco/$file")
    done
    for file in "${inputs[@]}"; do
        [ -s "$file" ] || fail "missing or empty input $file"
    done
    mkdir -p "$work/$name"
    {
        echo "+define+FUNCTIONAL"
        echo "+incdir+$eco/tb"
        printf '%s\n' "${inputs[@]}"
    } >"$work/$name/files.f"
    timeout 300 $sim $sim_gates -f "$work/$name/files.f" $sim_top lbp_tb +test=rounding >"$work/$name/sim.log" 2>&1
}

rounding_run patched "$eco"
patched=$?
rounding_run base "$root"
base=$?

if [ $patched -eq 0 ] && grep -q '^BENCH PASS' "$work/patched/sim.log"; then
    echo "rounding_bad: patched RTL passes +test=rounding"
else
    fail "patched RTL does not pass +test=rounding (exit $patched, log $work/patched/sim.log)"
fi
# The bench ends a failed run with BENCH FAIL, and the simulator may still
# exit 0
if grep -q '^CHECK FAIL' "$work/base/sim.log" && ! grep -q '^BENCH PASS' "$work/base/sim.log"; then
    echo "rounding_bad: release 1.4's RTL fails +test=rounding, first lines:"
    grep -m 4 '^CHECK FAIL' "$work/base/sim.log" | sed 's/^/rounding_bad:   /'
    echo "rounding_bad: PASS"
    exit 0
fi
fail "release 1.4's RTL passes +test=rounding (exit $base, log $work/base/sim.log)"
