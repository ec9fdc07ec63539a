#!/usr/bin/env bash
# ============================================================================
# markers_bad.sh  The marker run on release 1.5's RTL
# ============================================================================
# usage: tests/eco/markers_bad.sh MECO_SOURCES ECO_SOURCES [WORK_DIR]
# +test=markers of release 1.6's testbench and model must pass on the RTL in
# MECO_SOURCES and fail on release 1.5's RTL in ECO_SOURCES, which gives 0
# and 4095. SIM, SIM_TOP and SIM_GATES come from tools/sim.mk.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
meco=${1:-}
eco=${2:-}
build=${BUILD:-$root/build}
case $build in /*) ;; *) build=$root/$build ;; esac
work=${3:-$build/markers_bad}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
sim=${SIM:-}
sim_top=${SIM_TOP:-}
sim_gates=${SIM_GATES:-}

fail() {
    echo "markers_bad: FAIL: $*"
    exit 1
}

[ -n "$meco" ] && [ -d "$meco" ] || fail "no release 1.6 sources in '$meco' (make meco-sources)"
[ -n "$eco" ] && [ -d "$eco" ] || fail "no release 1.5 sources in '$eco' (make eco-sources)"
[ -n "$sim" ] || fail "SIM is not set (tools/sim.mk)"
command -v "${sim%% *}" >/dev/null || fail "simulator ${sim%% *} not found"

design=$root/designs/lbp_top.json
rtl_files=$(tclsh "$root/flow/design_files.tcl" "$design" files) || fail "$design gives no file list"
bench_files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['bench']['files']))" "$design") ||
    fail "$design gives no bench files"

# One run of +test=markers with the RTL of RTL_DIR and release 1.6's bench
markers_run() {
    local name=$1 rtl_dir=$2
    local inputs=("$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
                  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
                  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v")
    for file in $rtl_files; do
        inputs+=("$rtl_dir/$file")
    done
    for file in $bench_files; do
        inputs+=("$meco/$file")
    done
    for file in "${inputs[@]}" "$meco/tb/lbp_marker_cases.sv"; do
        [ -s "$file" ] || fail "missing or empty input $file"
    done
    rm -rf "$work/$name"
    mkdir -p "$work/$name"
    {
        echo "+define+FUNCTIONAL"
        echo "+incdir+$meco/tb"
        printf '%s\n' "${inputs[@]}"
    } >"$work/$name/files.f"
    timeout 300 $sim $sim_gates -f "$work/$name/files.f" $sim_top lbp_tb +test=markers >"$work/$name/sim.log" 2>&1
}

markers_run release_16 "$meco"
release_16=$?
markers_run release_15 "$eco"
release_15=$?

if [ $release_16 -eq 0 ] && grep -q '^BENCH PASS' "$work/release_16/sim.log" &&
    ! grep -q '^CHECK FAIL' "$work/release_16/sim.log"; then
    echo "markers_bad: release 1.6's RTL passes +test=markers"
    grep '^markers: ' "$work/release_16/sim.log" | sed 's/^/markers_bad:   /'
else
    fail "release 1.6's RTL does not pass +test=markers (exit $release_16, log $work/release_16/sim.log)"
fi

# The bench ends a failed run with BENCH FAIL, and the simulator may still
# exit 0
if grep -q '^CHECK FAIL' "$work/release_15/sim.log" && grep -q '^BENCH FAIL' "$work/release_15/sim.log" &&
    ! grep -q '^BENCH PASS' "$work/release_15/sim.log"; then
    echo "markers_bad: release 1.5's RTL fails +test=markers, $(grep -m 1 'failing checks$' "$work/release_15/sim.log"), first lines:"
    grep -m 4 '^CHECK FAIL' "$work/release_15/sim.log" | sed 's/^/markers_bad:   /'
    echo "markers_bad: PASS"
    exit 0
fi
fail "release 1.5's RTL does not fail +test=markers with failing checks (exit $release_15, log $work/release_15/sim.log)"
