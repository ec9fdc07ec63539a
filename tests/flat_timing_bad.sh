#!/usr/bin/env bash
# ============================================================================
# flat_timing_bad.sh  Flat timing must fail on bad inputs
# ============================================================================
# usage: tests/flat_timing_bad.sh
# Sessions run in sta on the routed top and partition at the slow corner of
# func, with the joined SPEF and with bad ones. The summary's judgement is
# then shown on edited copies of a session result.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cases=$root/tests/cases/flat_timing_bad
build=${BUILD:-$root/build}
inputs=${FLAT_BUILD:-$build}
top_signoff=${TOP_SIGNOFF_DIR:-$build/signoff/lbp_top}
stripe_signoff=${STRIPE_SIGNOFF_DIR:-$build/signoff/stripe_pipeline}
sta=${FLAT_STA:-sta -no_init -no_splash -exit}
python=${FLAT_PYTHON:-python3}
threads=${THREADS:-2}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
sram=RM_IHPSG13_1P_256x48_c2_bm_bist
instances="u_stripe0 u_stripe1 u_stripe2 u_stripe3"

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
top_spef=$top_signoff/parasitics/slow_1p08V_125C.spef
stripe_spef=$stripe_signoff/parasitics/slow_1p08V_125C.spef
export TOP_NETLIST=$inputs/lbp_top/final/lbp_top.v
export STRIPE_NETLIST=$inputs/stripe_pipeline/final/stripe_pipeline.v
export TOP_SPEF_slow=$top_spef STRIPE_SPEF_slow=$stripe_spef
export LIBS_slow="$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib"
export SDC=$root/constraints/lbp_top.sdc
export INSTANCES=$instances

"$python" "$root/flow/checks/spef_join.py" --top-spef "$top_spef" --top-netlist "$TOP_NETLIST" \
    --partition-spef "$stripe_spef" --partition-netlist "$STRIPE_NETLIST" \
    $(printf -- '--instance %s ' $instances) --out "$work/joined.spef" | sed 's/^/  /'
sed -f "$cases/spef_renamed.sed" "$work/joined.spef" > "$work/renamed.spef"
if cmp -s "$work/joined.spef" "$work/renamed.spef"; then
    verdict FAIL "spef_renamed: the edit changed nothing"
fi

session() {
    local out=$1
    shift
    mkdir -p "$out"
    env "$@" ROLE=session ANALYSIS=flat MODE=func CORNER=slow OUT_DIR="$out" \
        $sta -threads 1 "$root/flow/checks/flat_timing.tcl" > "$out/flat_func_slow.log" 2>&1
}

# Cases: name, then the settings that differ from the base session
session_list=(
    "base             FLAT_SPEF_slow=$work/joined.spef"
    "spef_renamed     FLAT_SPEF_slow=$work/renamed.spef"
    "top_only         FLAT_SPEF_slow=$top_spef"
    "missing_netlist  FLAT_SPEF_slow=$work/joined.spef STRIPE_NETLIST=$work/absent.v"
)
for entry in "${session_list[@]}"; do
    read -r name settings <<< "$entry"
    while [ "$(jobs -r | wc -l)" -ge "$threads" ]; do
        wait -n
    done
    session "$work/$name" $settings &
done
wait

for entry in "${session_list[@]}"; do
    read -r name settings <<< "$entry"
    summary "$work/$name" "$work/$name.txt" func slow
    echo $? > "$work/$name.status"
done
echo "flat_timing_bad: unedited sessions"
grep -E '^(PASS|FAIL) ' "$work/base.txt"
grep -h '^  ' "$work/base.txt.log" | head -4
for name in spef_renamed top_only; do
    judge "$name" flat_timing_annotation_func_slow "$work/base.txt" "$work/$name.txt" "$(cat "$work/$name.status")"
    grep -h 'read_spef\|unannotated drivers' "$work/$name.txt.log" | head -2
done
after=$(line_of "$work/missing_netlist.txt" flat_timing_setup_func_slow)
if [ "$(cat "$work/missing_netlist.status")" -ne 0 ] && [ "$after" = "FAIL flat_timing_setup_func_slow error worst setup slack at least 0 ns" ]; then
    verdict PASS "missing_netlist: flat_timing_setup_func_slow failed with error"
else
    verdict FAIL "missing_netlist: $after"
fi

# ----------------------------------------------------------------------------
# Summary, on results of every mode and corner
# ----------------------------------------------------------------------------
results() {
    mkdir -p "$1"
    for analysis in flat views; do
        for mode in func shift; do
            for corner in slow fast; do
                sed "s/CORNER/$corner/g" "$cases/routed.result" > "$1/${analysis}_${mode}_${corner}.result"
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

# Cases: name, edit of a session's result (flat_func_slow unless named after
# a colon) or a session removed, item expected to fail
case_list=(
    "mode_not_run      remove:flat_shift_fast                flat_timing_setup_shift_fast"
    "negative_setup    negative_setup.sed                    flat_timing_setup_func_slow"
    "top_unannotated   top_unannotated.sed                   flat_timing_annotation_func_slow"
    "boundary_partial  boundary_partial.sed                  flat_timing_annotation_func_slow"
    "corner_shared     corner_shared.sed                     flat_timing_parasitics"
    "scan_en_untimed   scan_en_untimed.sed:flat_shift_slow   flat_timing_scan_en_setup_shift_slow"
    "scan_en_hold      scan_en_hold.sed:flat_shift_fast      flat_timing_scan_en_hold_shift_fast"
)
for entry in "${case_list[@]}"; do
    read -r name edit item <<< "$entry"
    results "$work/$name"
    case $edit in
        remove:*)
            rm "$work/$name/${edit#remove:}.result" ;;
        *)
            session=flat_func_slow
            if [ "${edit#*:}" != "$edit" ]; then
                session=${edit#*:}
                edit=${edit%%:*}
            fi
            sed -i -f "$cases/$edit" "$work/$name/$session.result"
            if cmp -s "$work/routed/$session.result" "$work/$name/$session.result"; then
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
sed -i -f "$cases/negative_setup.sed" "$work/listed/flat_func_slow.result"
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
