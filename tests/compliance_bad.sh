#!/usr/bin/env bash
# ============================================================================
# compliance_bad.sh  Compliance and target checks must fail on bad inputs
# ============================================================================
# usage: tests/compliance_bad.sh [ROUTED_STRIPE_DEF]
# Each case edits a copy of the routed partition or of sign-off's results and
# expects its item to fail where the unedited copy gave fewer violations.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cases=$root/tests/cases/compliance_bad
tool=${CHECK_TOOL:-openroad -exit -no_init}
build=${BUILD:-$root/build}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
sram=RM_IHPSG13_1P_256x48_c2_bm_bist

def=${1:-$build/stripe_pipeline/final/stripe_pipeline.def}
signoff_dir=$build/signoff/stripe_pipeline
export TECH_LEF=${TECH_LEF:-$kit/sg13g2_stdcell/lef/sg13g2_tech.lef}
export CELL_LEF=${CELL_LEF:-$kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef}
export SRAM_LEF=${SRAM_LEF:-$kit/sg13g2_sram/lef/$sram.lef}
export RULES_TCL=${RULES_TCL:-$build/rules/rules.tcl}
export TRUNK_STUB=${TRUNK_STUB:-2.5}
export LEVEL=stripe_pipeline
# Pending rows are ignored, so that every failure shows
export PENDING=/dev/null

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

verdict() {
    echo "compliance_bad: $1 $2"
    if [ "$1" = PASS ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
}

# Line of an item in a report, or nothing
line_of() {
    grep "^[A-Z]* $2 " "$1" 2>/dev/null
}

# Violations in a figure such as 3/1786, or the figure itself
violations() {
    echo "$1" | sed 's|/.*||'
}

# An edited run must fail the item, and either the base run passed it or
# the edited run counts more violations than the base run.
judge() {
    local name=$1 item=$2 base=$3 edited=$4 status=$5
    local before after
    before=$(line_of "$base" "$item")
    after=$(line_of "$edited" "$item")
    if [ -z "$before" ] || [ -z "$after" ]; then
        verdict FAIL "$name: $item missing from a report"
    elif [ "$status" -eq 0 ]; then
        verdict FAIL "$name: the check exited 0 ($after)"
    elif [ "${after%% *}" != FAIL ]; then
        verdict FAIL "$name: $after"
    elif [ "${before%% *}" = PASS ]; then
        verdict PASS "$name: $item passed, then failed with $(echo "$after" | cut -d' ' -f3)"
    else
        local base_count edited_count
        base_count=$(violations "$(echo "$before" | cut -d' ' -f3)")
        edited_count=$(violations "$(echo "$after" | cut -d' ' -f3)")
        if [[ "$base_count" =~ ^[0-9]+$ && "$edited_count" =~ ^[0-9]+$ ]] && [ "$edited_count" -gt "$base_count" ]; then
            verdict PASS "$name: $item rose from $base_count to $edited_count violations"
        else
            verdict FAIL "$name: $item already failed unedited ($before), edited ($after)"
        fi
    fi
}

compliance() {
    env DEF="$1" REPORT="$2" $tool "$root/flow/checks/compliance.tcl" > "$2.log" 2>&1
}

# ----------------------------------------------------------------------------
# Compliance of the routed database
# ----------------------------------------------------------------------------
cp "$def" "$work/base.def"
compliance "$work/base.def" "$work/base.txt"
echo "compliance_bad: unedited copy"
grep -E '^(PASS|FAIL) ' "$work/base.txt"

# Cases: name, edit, item expected to fail
case_list=(
    "signal_on_reserved_track signal_on_reserved_track.tcl compliance_stripe_reserved_tracks"
    "trunk_on_metal3          trunk_on_metal3.tcl          compliance_stripe_trunk_layers"
    "padded_cells_abutted     padded_cells_abutted.tcl     compliance_stripe_padding"
    "wide_strap               wide_strap.sed               compliance_stripe_strap_spacing"
    "missing_def              missing                      compliance_stripe_inputs"
)

for entry in "${case_list[@]}"; do
    read -r name edit item <<< "$entry"
    edited=$work/$name.def
    case $edit in
        missing)
            compliance "$work/absent.def" "$work/$name.txt"
            status=$?
            if [ "$status" -ne 0 ] && line_of "$work/$name.txt" "$item" | grep -q '^FAIL'; then
                verdict PASS "$name: $item failed"
            else
                verdict FAIL "$name: $(line_of "$work/$name.txt" "$item")"
            fi
            continue
            ;;
        *.sed)
            sed -f "$cases/$edit" "$work/base.def" > "$edited" ;;
        *.tcl)
            tclsh "$cases/$edit" "$work/base.def" "$edited" "$RULES_TCL" "$CELL_LEF" ;;
    esac
    if [ $? -ne 0 ] || cmp -s "$work/base.def" "$edited"; then
        verdict FAIL "$name: the edit changed nothing"
        continue
    fi
    compliance "$edited" "$work/$name.txt"
    judge "$name" "$item" "$work/base.txt" "$work/$name.txt" $?
done

# ----------------------------------------------------------------------------
# Targets, at the slow corner of the functional mode
# ----------------------------------------------------------------------------
# One edited run carries three edits, each of which touches only its item:
# a cells limit below the size, a clock slew limit below the tree's slews and
# a current ten times the largest one.
targets() {
    env DEF="$def" REPORT="$1" LIMITS="$2" SDC="$3" SIGNOFF_DIR="$4" \
        PLAN_INSTANCES=26000 MODES=func CORNERS=slow \
        LIBS_slow="${LIB_SLOW:-$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib}" \
        SPEF_slow="$signoff_dir/parasitics/slow_1p08V_125C.spef" \
        RCX_RULES="${RCX_RULES:-/opt/orfs/flow/platforms/ihp-sg13g2/rcx_patterns.rules}" \
        STA_COMMAND="$tool" \
        $tool "$root/flow/checks/targets.tcl" > "$1.log" 2>&1
}

edited_signoff=$work/signoff
mkdir -p "$edited_signoff/ir"
cp "$signoff_dir/report.json" "$edited_signoff/"
cp "$signoff_dir"/ir/*.current.csv "$edited_signoff/ir/"
if ! tclsh "$cases/current_over_limit.tcl" "$signoff_dir/ir/VDD.current.csv" "$edited_signoff/ir/VDD.current.csv"; then
    verdict FAIL "current_over_limit: the edit failed"
fi

(cd "$root" && targets "$work/targets_base.txt" signoff/stripe_pipeline.limits.toml \
    constraints/stripe_pipeline.sdc "$signoff_dir")
echo "compliance_bad: unedited targets"
grep -E '^(PASS|FAIL) ' "$work/targets_base.txt"
(cd "$root" && targets "$work/targets_edited.txt" "$cases/cells_limit.toml" \
    "$cases/clock_slew_limit.sdc" "$edited_signoff")
status=$?
judge cells_limit targets_stripe_instances "$work/targets_base.txt" "$work/targets_edited.txt" $status
judge clock_slew_limit targets_stripe_clock_slew_func_slow "$work/targets_base.txt" "$work/targets_edited.txt" $status
judge current_over_limit targets_stripe_electromigration "$work/targets_base.txt" "$work/targets_edited.txt" $status

echo "compliance_bad: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
