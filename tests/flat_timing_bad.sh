#!/usr/bin/env bash
# ============================================================================
# flat_timing_bad.sh  Flat timing must fail on bad inputs
# ============================================================================
# usage: tests/flat_timing_bad.sh
# Two sessions run in sta on the placed top and the routed partition, one of
# them with a partition SPEF that names no net. The summary's judgement is
# then shown on edited copies of a session result of a routed top.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cases=$root/tests/cases/flat_timing_bad
build=${BUILD:-$root/build}
sta=${FLAT_STA:-sta -no_init -no_splash -exit}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
sram=RM_IHPSG13_1P_256x48_c2_bm_bist

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

verdict() {
    echo "flat_timing_bad: $1 $2"
    if [ "$1" = PASS ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
}

line_of() {
    grep "^[A-Z]* $2 " "$1" 2>/dev/null
}

# The item must pass in the base report and fail in the edited one, whose
# summary exits with 1
judge() {
    local name=$1 item=$2 base=$3 edited=$4 status=$5
    local before after
    before=$(line_of "$base" "$item")
    after=$(line_of "$edited" "$item")
    if [ -z "$before" ] || [ -z "$after" ]; then
        verdict FAIL "$name: $item missing from a report"
    elif [ "${before%% *}" != PASS ]; then
        verdict FAIL "$name: $item did not pass unedited ($before)"
    elif [ "${after%% *}" != FAIL ]; then
        verdict FAIL "$name: $after"
    elif [ "$status" -eq 0 ]; then
        verdict FAIL "$name: the summary exited 0 ($after)"
    else
        verdict PASS "$name: $item passed, then failed with $(echo "$after" | cut -d' ' -f3)"
    fi
}

# summary OUT_DIR REPORT MODES CORNERS [PENDING]
summary() {
    env ROLE=summary OUT_DIR="$1" REPORT="$2" MODES="$3" CORNERS="$4" PENDING="${5:-/dev/null}" \
        tclsh "$root/flow/checks/flat_timing.tcl" > "$2.log" 2>&1
}

# ----------------------------------------------------------------------------
# Sessions in sta, at the slow corner of func
# ----------------------------------------------------------------------------
export TOP_NETLIST=${TOP_NETLIST:-$build/lbp_top/place/lbp_top.v}
export TOP_STAGE=placed TOP_SPEF_slow=none
export STRIPE_NETLIST=${STRIPE_NETLIST:-$build/stripe_pipeline/final/stripe_pipeline.v}
export LIBS_slow="$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib"
export SDC=$root/constraints/lbp_top.sdc
export INSTANCES="u_stripe0 u_stripe1 u_stripe2 u_stripe3"
spef=${STRIPE_SPEF:-$build/stripe_pipeline/final/stripe_pipeline.spef}

session() {
    local out=$1
    shift
    mkdir -p "$out"
    env "$@" ROLE=session ANALYSIS=flat MODE=func CORNER=slow OUT_DIR="$out" \
        $sta -threads 1 "$root/flow/checks/flat_timing.tcl" > "$out/flat_func_slow.log" 2>&1
}

sed -f "$cases/spef_renamed.sed" "$spef" > "$work/renamed.spef"
if cmp -s "$spef" "$work/renamed.spef"; then
    verdict FAIL "spef_renamed: the edit changed nothing"
fi

session "$work/base" STRIPE_SPEF_slow="$spef" &
session "$work/spef_renamed" STRIPE_SPEF_slow="$work/renamed.spef" &
session "$work/missing_netlist" STRIPE_SPEF_slow="$spef" STRIPE_NETLIST="$work/absent.v" &
wait

for name in base spef_renamed missing_netlist; do
    summary "$work/$name" "$work/$name.txt" func slow
    echo $? > "$work/$name.status"
done
echo "flat_timing_bad: unedited sessions"
grep -E '^(PASS|FAIL) ' "$work/base.txt"
judge spef_renamed flat_timing_annotation_func_slow "$work/base.txt" "$work/spef_renamed.txt" "$(cat "$work/spef_renamed.status")"
after=$(line_of "$work/missing_netlist.txt" flat_timing_setup_func_slow)
if [ "$(cat "$work/missing_netlist.status")" -ne 0 ] && [ "$after" = "FAIL flat_timing_setup_func_slow error worst setup slack at least 0 ns" ]; then
    verdict PASS "missing_netlist: flat_timing_setup_func_slow failed with error"
else
    verdict FAIL "missing_netlist: $after"
fi

# ----------------------------------------------------------------------------
# Summary, on results of a routed top in both modes and corners
# ----------------------------------------------------------------------------
results() {
    mkdir -p "$1"
    for analysis in flat views; do
        for mode in func shift; do
            for corner in slow fast; do
                cp "$cases/routed.result" "$1/${analysis}_${mode}_${corner}.result"
            done
        done
    done
}

results "$work/routed"
summary "$work/routed" "$work/routed.txt" "func shift" "slow fast"
status=$?
echo "flat_timing_bad: unedited results"
grep -E '^(PASS|FAIL) ' "$work/routed.txt"
if [ "$status" -ne 0 ]; then
    verdict FAIL "routed: the unedited results failed"
fi

# Cases: name, edit of flat_func_slow (or a session removed), item expected to fail
case_list=(
    "mode_not_run     remove:flat_shift_fast   flat_timing_setup_shift_fast"
    "negative_setup   negative_setup.sed       flat_timing_setup_func_slow"
    "top_unannotated  top_unannotated.sed      flat_timing_annotation_func_slow"
    "top_spef_absent  top_spef_absent.sed      flat_timing_parasitics"
)
for entry in "${case_list[@]}"; do
    read -r name edit item <<< "$entry"
    results "$work/$name"
    case $edit in
        remove:*)
            rm "$work/$name/${edit#remove:}.result" ;;
        *)
            sed -f "$cases/$edit" "$cases/routed.result" > "$work/$name/flat_func_slow.result"
            if cmp -s "$cases/routed.result" "$work/$name/flat_func_slow.result"; then
                verdict FAIL "$name: the edit changed nothing"
                continue
            fi
            ;;
    esac
    summary "$work/$name" "$work/$name.txt" "func shift" "slow fast"
    judge "$name" "$item" "$work/routed.txt" "$work/$name.txt" $?
done

# A miss that signoff/pending lists prints as OPEN and does not fail
results "$work/listed"
sed -f "$cases/negative_setup.sed" "$cases/routed.result" > "$work/listed/flat_func_slow.result"
summary "$work/listed" "$work/listed.txt" "func shift" "slow fast" "$cases/negative_setup.pending"
status=$?
after=$(line_of "$work/listed.txt" flat_timing_setup_func_slow)
if [ "$status" -eq 0 ] && [ "${after%% *}" = OPEN ]; then
    verdict PASS "negative_setup_listed: $after"
else
    verdict FAIL "negative_setup_listed: exit $status, $after"
fi

echo "flat_timing_bad: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
