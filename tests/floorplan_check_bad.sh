#!/usr/bin/env bash
# ============================================================================
# floorplan_check_bad.sh  Floorplan check must fail on edited DEFs
# ============================================================================
# usage: tests/floorplan_check_bad.sh [STRIPE_DEF [TOP_DEF]]
# Each case edits a copy of a placed DEF and expects its item to fail, after
# the same item has passed on the unedited copy.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cases=$root/tests/cases/floorplan_bad
check=$root/flow/checks/floorplan_check.tcl
tool=${FLOORPLAN_CHECK:-openroad -exit -no_init}
build=${BUILD:-$root/build}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
sram=RM_IHPSG13_1P_256x48_c2_bm_bist

stripe_def=${1:-$build/stripe_pipeline/place/stripe_pipeline.def}
top_def=${2:-$build/lbp_top/place/lbp_top.def}
export TECH_LEF=${TECH_LEF:-$kit/sg13g2_stdcell/lef/sg13g2_tech.lef}
export CELL_LEF=${CELL_LEF:-$kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef}
export SRAM_LEF=${SRAM_LEF:-$kit/sg13g2_sram/lef/$sram.lef}
stripe_lef=${STRIPE_LEF:-$build/stripe_pipeline/views/stripe_pipeline.lef}
rules=${RULES_TCL:-$build/rules/rules.tcl}
pending=${PENDING:-$root/signoff/pending}

# Cases: name, level, edit, expected failing item
case_list=(
    "stripe_west_pin_east    stripe_pipeline  stripe_west_pin_east.tcl    floorplan_stripe_pins_west"
    "stripe_out_pin_west     stripe_pipeline  stripe_out_pin_west.tcl     floorplan_stripe_pins_east"
    "stripe_plain_flop       stripe_pipeline  stripe_plain_flop.tcl       floorplan_stripe_scan_flops"
    "stripe_chain_broken     stripe_pipeline  stripe_chain_broken.tcl     floorplan_stripe_scan_chains"
    "stripe_chain_short      stripe_pipeline  stripe_chain_short.tcl      floorplan_stripe_scan_balance"
    "stripe_height_off_grid  stripe_pipeline  stripe_height_off_grid.tcl  floorplan_stripe_height_grid"
    "stripe_height_half_row  stripe_pipeline  stripe_height_half_row.tcl  floorplan_stripe_rows"
    "stripe_utilization_high stripe_pipeline  stripe_utilization_high.tcl floorplan_stripe_utilization"
    "stripe_metal5_tracks    stripe_pipeline  stripe_metal5_tracks.sed    floorplan_stripe_metal5_tracks"
    "stripe_topmetal2        stripe_pipeline  topmetal2_strap.tcl         floorplan_stripe_topmetal2"
    "stripe_signal_topmetal1 stripe_pipeline  signal_wire_topmetal1.tcl   floorplan_stripe_signal_wires"
    "stripe_settings_layers  stripe_pipeline  settings_topmetal1.tcl      floorplan_stripe_signal_layers"
    "stripe_tracks_topmetal1 stripe_pipeline  tracks_topmetal1.sed        floorplan_stripe_signal_layers"
    "stripe_missing_def      stripe_pipeline  missing                     floorplan_stripe_inputs"
    "top_bank_r0             lbp_top          top_bank_r0.tcl             floorplan_top_bank_orientation"
    "top_bank_backwards      lbp_top          top_bank_backwards.tcl      floorplan_top_bank_pins"
    "top_cell_in_halo        lbp_top          top_cell_in_halo.tcl        floorplan_top_keepouts"
    "top_halo_removed        lbp_top          top_halo_removed.tcl        floorplan_top_keepouts"
    "top_partition_off_grid  lbp_top          top_partition_off_grid.tcl  floorplan_top_partition_grid"
    "top_partition_swap      lbp_top          top_partition_swap.tcl      floorplan_top_partition_order"
    "top_partition_mirrored  lbp_top          top_partition_mirrored.tcl  floorplan_top_partition_orientation"
    "top_die_wide            lbp_top          top_die_wide.tcl            floorplan_top_aspect"
    "top_channel_wide        lbp_top          top_channel_wide.tcl        floorplan_top_channels"
    "top_pin_order           lbp_top          top_pin_order.tcl           floorplan_top_pins_west"
    "top_out_pin_west        lbp_top          top_out_pin_west.tcl        floorplan_top_pins_east"
    "top_clk_south           lbp_top          top_clk_south.tcl           floorplan_top_pins_north"
    "top_utilization_low     lbp_top          top_utilization_low.tcl     floorplan_top_utilization"
    "top_chain_broken        lbp_top          top_chain_broken.tcl        floorplan_top_scan_chains"
    "top_link_broken         lbp_top          top_link_broken.tcl         floorplan_top_scan_links"
    "top_chain_sync_end      lbp_top          top_chain_sync_end.tcl      floorplan_top_scan_chain_ends"
    "top_topmetal2           lbp_top          topmetal2_strap.tcl         floorplan_top_topmetal2"
    "top_signal_topmetal1    lbp_top          signal_wire_topmetal1.tcl   floorplan_top_signal_wires"
    "top_missing_lef         lbp_top          missing                     floorplan_top_inputs"
)

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0
open=0

verdict() {
    echo "floorplan_check_bad: $1 $2"
    case $1 in
        PASS) passed=$((passed + 1)) ;;
        OPEN) open=$((open + 1)) ;;
        *)    failed=$((failed + 1)) ;;
    esac
}

listed() {
    [ -f "$pending" ] && grep -q "^$1[[:space:]]" "$pending"
}

# Runs the check on DEF into REPORT; pending misses are ignored so that
# every failure shows.
run_check() {
    local level=$1 def=$2 report=$3 lef=$4
    shift 4
    env "$@" LEVEL="$level" DEF="$def" STRIPE_LEF="$lef" RULES_TCL="$rules" \
        PENDING=/dev/null REPORT="$report" $tool "$check" >"$report.log" 2>&1
}

status_of() {
    awk -v key="$2" '$2 == key { print $1 }' "$1"
}

# ----------------------------------------------------------------------------
# Unedited copies
# ----------------------------------------------------------------------------
for level in stripe_pipeline lbp_top; do
    def=$stripe_def
    [ $level = lbp_top ] && def=$top_def
    if [ ! -f "$def" ]; then
        echo "floorplan_check_bad: no DEF for $level at $def"
        continue
    fi
    cp "$def" "$work/$level.def"
    run_check $level "$work/$level.def" "$work/$level.base.txt" "$stripe_lef"
done

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
for entry in "${case_list[@]}"; do
    read -r name level edit key <<<"$entry"
    base=$work/$level.base.txt
    if [ ! -f "$base" ]; then
        verdict FAIL "$name: no unedited run of $level"
        continue
    fi
    bad=$work/$name.def
    report=$work/$name.txt
    extra=()
    lef=$stripe_lef

    case $edit in
        missing)
            if [ $level = lbp_top ]; then
                bad=$work/$level.def
                lef=$work/no_such.lef
            else
                bad=$work/no_such.def
            fi
            ;;
        settings_*.tcl)
            cp "$work/$level.def" "$bad"
            extra=(SETTINGS="$cases/$edit")
            ;;
        *.sed)
            sed -E -f "$cases/$edit" "$work/$level.def" >"$bad"
            if cmp -s "$work/$level.def" "$bad"; then
                verdict FAIL "$name: $edit changed nothing"
                continue
            fi
            ;;
        *.tcl)
            if ! env DEF_IN="$work/$level.def" DEF_OUT="$bad" CASE="$cases/$edit" \
                    STRIPE_LEF="$([ $level = lbp_top ] && echo "$lef")" \
                    $tool "$cases/edit.tcl" >"$work/$name.edit.log" 2>&1 || [ ! -f "$bad" ]; then
                tail -n 3 "$work/$name.edit.log"
                verdict FAIL "$name: the edit did not run"
                continue
            fi
            ;;
    esac

    run_check $level "$bad" "$report" "$lef" "${extra[@]}"
    status=$?
    before=$(status_of "$base" "$key")
    after=$(status_of "$report" "$key")

    # A target that the design itself misses leaves nothing to show. That is
    # a failure too, unless the miss is listed as pending.
    if [ "$edit" != missing ] && [ "$before" != PASS ]; then
        if listed "$key"; then
            verdict OPEN "$name: $key is '${before:-absent}' on the unedited DEF and listed in $(basename "$pending"), so the case shows nothing"
        else
            verdict FAIL "$name: $key is '${before:-absent}' on the unedited DEF, so the case shows nothing"
        fi
    elif [ $status -eq 0 ]; then
        verdict FAIL "$name: the check exited 0 ($key ${after:-absent})"
    elif [ "$after" != FAIL ]; then
        verdict FAIL "$name: $key is '${after:-absent}', not FAIL"
    else
        verdict PASS "$name: $(grep "^FAIL $key " "$report")"
    fi
done

if [ $open -gt 0 ]; then
    echo "floorplan_check_bad: $open cases not shown, their items being listed misses"
fi
echo "floorplan_check_bad: $passed passed, $failed failed"
[ $failed -eq 0 ]
