#!/usr/bin/env bash
# ============================================================================
# reset_x_bad.sh  Reset X test must fail without a register's reset
# ============================================================================
# usage: tests/reset/reset_x_bad.sh
# Two copies lose the reset of the sticky config_error register: the RTL of
# stripe_config, and the partition's final netlist with that flop's reset pin
# tied high. A third, the top's final netlist, loses the reset of the credit
# counter of u_decoder0, whose three flops get their reset pins tied high.
# The unedited inputs must pass and each copy must fail on config_error, or
# on in0_ready for the top.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build}
case $build in /*) ;; *) build=$root/$build ;; esac
netlist=${STRIPE_NETLIST:-$build/stripe_pipeline/final/stripe_pipeline.v}
top_netlist=${TOP_NETLIST:-$build/lbp_top/final/lbp_top.v}
work=$build/reset_x/bad
passed=0
failed=0

record() {
    echo "reset_x_bad: $1: $2"
    if [ "$2" = PASS ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
}

rm -rf "$work"
mkdir -p "$work"

# ---------------------------------------------------------------------------
# RTL without the reset of config_error
# ---------------------------------------------------------------------------
# A copy of the design's RTL files under the paths that the design
# description names, so that run_reset_x.sh finds them under RTL_ROOT
mkdir -p "$work/rtl_copy"
config=""
for file in $(tclsh "$root/flow/design_files.tcl" "$root/designs/lbp_top.json" files); do
    mkdir -p "$work/rtl_copy/$(dirname "$file")"
    cp "$root/$file" "$work/rtl_copy/$file" || break
    case $file in
        */stripe_config.sv) config=$file ;;
    esac
done
if [ -z "$config" ]; then
    record rtl "FAIL: designs/lbp_top.json names no stripe_config.sv"
    config=missing/stripe_config.sv
fi
sed -i '/Sticky error/,/endmodule/{/if (!rst_n) begin/{n;/config_error <= 1.b0;/d}}' \
    "$work/rtl_copy/$config"
changed=$(diff "$root/$config" "$work/rtl_copy/$config" | grep -c '^[<>]')
diff "$root/$config" "$work/rtl_copy/$config" | sed 's/^/reset_x_bad:   /'

"$root/tests/reset/run_reset_x.sh" rtl "$work/rtl_good" >"$work/rtl_good.log" 2>&1
good=$?
RTL_ROOT=$work/rtl_copy "$root/tests/reset/run_reset_x.sh" rtl "$work/rtl_edited" >"$work/rtl_edited.log" 2>&1
status=$?
grep -E 'reset_x: (edge|before|first|[0-9]+ samples)' "$work/rtl_edited.log" | head -n 6

if [ "$changed" -ne 1 ]; then
    record rtl "FAIL: the edit changed $changed lines, not 1"
elif [ $good -ne 0 ]; then
    record rtl "FAIL: the unedited RTL does not pass"
elif [ $status -eq 0 ]; then
    record rtl "FAIL: the RTL without the reset passed"
elif ! grep -q 'reset_x: edge 2 after release: config_error\[0\] is x' "$work/rtl_edited.log"; then
    record rtl "FAIL: exit $status without config_error[0] unknown at edge 2"
else
    record rtl PASS
fi

# ---------------------------------------------------------------------------
# Partition netlist with the reset pin of config_error tied high
# ---------------------------------------------------------------------------
if [ -s "$netlist" ]; then
    awk '
        index($0, "\\u_config.config_error$") && $0 ~ /^ *sg13g2_/ { inside = 1 }
        inside && /\.RESET_B\(/ { sub(/\.RESET_B\([^)]*\)/, ".RESET_B(1'"'"'b1)"); inside = 0 }
        { print }
    ' "$netlist" >"$work/stripe_pipeline.v"
    changed=$(diff "$netlist" "$work/stripe_pipeline.v" | grep -c '^>')
    diff "$netlist" "$work/stripe_pipeline.v" | sed 's/^/reset_x_bad:   /'

    "$root/tests/reset/run_reset_x.sh" netlist "$work/netlist_good" >"$work/netlist_good.log" 2>&1
    good=$?
    STRIPE_NETLIST=$work/stripe_pipeline.v \
        "$root/tests/reset/run_reset_x.sh" netlist "$work/netlist_edited" >"$work/netlist_edited.log" 2>&1
    status=$?
    grep -E 'reset_x: (edge|before|first|[0-9]+ samples)' "$work/netlist_edited.log" | head -n 6

    if [ "$changed" -ne 1 ]; then
        record netlist "FAIL: the edit changed $changed lines, not 1"
    elif [ $good -ne 0 ]; then
        record netlist "FAIL: the unedited netlist does not pass"
    elif [ $status -eq 0 ]; then
        record netlist "FAIL: the netlist without the reset passed"
    elif ! grep -q 'reset_x: edge 2 after release: config_error is x' "$work/netlist_edited.log"; then
        record netlist "FAIL: exit $status without config_error unknown at edge 2"
    else
        record netlist PASS
    fi
else
    record netlist "FAIL: missing $netlist"
fi

# ---------------------------------------------------------------------------
# Top netlist with the reset pins of a credit counter tied high
# ---------------------------------------------------------------------------
if [ -s "$top_netlist" ]; then
    awk '
        index($0, "\\u_decoder0.credits[") && $0 ~ /^ *sg13g2_/ { inside = 1 }
        inside && /\.RESET_B\(/ { sub(/\.RESET_B\([^)]*\)/, ".RESET_B(1'"'"'b1)"); inside = 0 }
        { print }
    ' "$top_netlist" >"$work/lbp_top.v"
    changed=$(diff "$top_netlist" "$work/lbp_top.v" | grep -c '^>')
    diff "$top_netlist" "$work/lbp_top.v" | sed 's/^/reset_x_bad:   /'

    TOP_NETLIST=$top_netlist \
        "$root/tests/reset/run_reset_x.sh" top-netlist "$work/top_good" >"$work/top_good.log" 2>&1
    good=$?
    TOP_NETLIST=$work/lbp_top.v \
        "$root/tests/reset/run_reset_x.sh" top-netlist "$work/top_edited" >"$work/top_edited.log" 2>&1
    status=$?
    grep -E 'reset_x: (edge|before|first|[0-9]+ samples)' "$work/top_edited.log" | head -n 6

    if [ "$changed" -ne 3 ]; then
        record top_netlist "FAIL: the edit changed $changed lines, not 3"
    elif [ $good -ne 0 ]; then
        record top_netlist "FAIL: the unedited top netlist does not pass"
    elif [ $status -eq 0 ]; then
        record top_netlist "FAIL: the top netlist without the reset passed"
    elif ! grep -q -E 'reset_x: edge [0-9]+ after release: in0_ready is x' "$work/top_edited.log"; then
        record top_netlist "FAIL: exit $status without in0_ready unknown"
    else
        record top_netlist PASS
    fi
else
    record top_netlist "FAIL: missing $top_netlist"
fi

echo "reset_x_bad: $passed passed, $failed failed"
[ $failed -eq 0 ]
