#!/usr/bin/env bash
# ============================================================================
# short_line_bad.sh  The short line run on release 1.6's RTL
# ============================================================================
# usage: tests/eco/short_line_bad.sh NEW_SOURCES RELEASE_16_SOURCES [WORK_DIR]
# NEW_SOURCES is the patched copy with eco/short_line_rtl.patch and
# eco/short_line_tb.patch on release 1.6's patches, and RELEASE_16_SOURCES
# the copy with release 1.6's patches alone (flow/eco/sources.sh). The
# +test=short_line run of the new testbench and model must pass on the RTL
# of NEW_SOURCES and fail on release 1.6's RTL, whose port is held behind a
# short line as line K-2. SIM, SIM_TOP and SIM_GATES come from tools/sim.mk.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
new=${1:-}
old=${2:-}
build=${BUILD:-$root/build}
case $build in /*) ;; *) build=$root/$build ;; esac
work=${3:-$build/short_line_bad}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
sim=${SIM:-}
sim_top=${SIM_TOP:-}
sim_gates=${SIM_GATES:-}

fail() {
    echo "short_line_bad: FAIL: $*"
    exit 1
}

[ -n "$new" ] && [ -d "$new" ] || fail "no sources with the short line patches in '$new'"
[ -n "$old" ] && [ -d "$old" ] || fail "no release 1.6 sources in '$old' (make short-line-bad builds it)"
[ -n "$sim" ] || fail "SIM is not set (tools/sim.mk)"
command -v "${sim%% *}" >/dev/null || fail "simulator ${sim%% *} not found"

design=$root/designs/lbp_top.json
rtl_files=$(tclsh "$root/flow/design_files.tcl" "$design" files) || fail "$design gives no file list"
bench_files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['bench']['files']))" "$design") ||
    fail "$design gives no bench files"

# The description may name the files of a patched copy, so each file is
# taken from its rtl/, model/ or tb/ part on
source_part() {
    echo "$1" | sed -E 's#^(.*/)?((rtl|model|tb)/[^/]+)$#\2#'
}

# One run of +test=short_line with the RTL of RTL_DIR and the new bench
short_line_run() {
    local name=$1 rtl_dir=$2
    local inputs=("$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
                  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
                  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v")
    for file in $rtl_files; do
        inputs+=("$rtl_dir/$(source_part "$file")")
    done
    for file in $bench_files; do
        inputs+=("$new/$(source_part "$file")")
    done
    for file in "${inputs[@]}" "$new/tb/lbp_short_line_cases.sv"; do
        [ -s "$file" ] || fail "missing or empty input $file"
    done
    rm -rf "$work/$name"
    mkdir -p "$work/$name"
    {
        echo "+define+FUNCTIONAL"
        echo "+incdir+$new/tb"
        printf '%s\n' "${inputs[@]}"
    } >"$work/$name/files.f"
    timeout 300 $sim $sim_gates -f "$work/$name/files.f" $sim_top lbp_tb +test=short_line >"$work/$name/sim.log" 2>&1
}

short_line_run new_rtl "$new"
new_status=$?
short_line_run release_16 "$old"
old_status=$?

new_log=$work/new_rtl/sim.log
old_log=$work/release_16/sim.log

if [ $new_status -eq 0 ] && grep -q '^BENCH PASS' "$new_log" && ! grep -q '^CHECK FAIL' "$new_log" &&
    grep -q '^short line: 24 cases, 0 failed' "$new_log"; then
    echo "short_line_bad: the new RTL passes +test=short_line"
    grep -E '^short line: |^FIGURE cycles' "$new_log" | sed 's/^/short_line_bad:   /'
else
    fail "the new RTL does not pass +test=short_line (exit $new_status, log $new_log)"
fi

# The bench ends a failed run with BENCH FAIL, and the simulator may still
# exit 0. A held port fails its case with "port held" and the run goes on
# after a reset, so both kinds of failure reach the log.
if grep -q '^CHECK FAIL .*short line' "$old_log" && grep -q '^BENCH FAIL' "$old_log" &&
    ! grep -q '^BENCH PASS' "$old_log"; then
    echo "short_line_bad: release 1.6's RTL fails +test=short_line, $(grep -m 1 'failing checks$' "$old_log")"
    grep -E '^short line: [0-9]+ cases' "$old_log" | sed 's/^/short_line_bad:   /'
    echo "short_line_bad: first lines:"
    grep -m 4 '^CHECK FAIL' "$old_log" | sed 's/^/short_line_bad:   /'
    echo "short_line_bad: PASS"
    exit 0
fi
fail "release 1.6's RTL does not fail +test=short_line with failing checks (exit $old_status, log $old_log)"
