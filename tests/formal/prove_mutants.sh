#!/usr/bin/env bash
# ============================================================================
# prove_mutants.sh  Proofs that surviving mutants change no port
# ============================================================================
# usage: tests/formal/prove_mutants.sh [PROOF...]
# Proofs: tap row_ready needs_output (partition), reset_grant odd_turn (top). RTL may
# point at a copy of rtl/ and WORK at the proofs' folder. MODE=bmc searches
# for a counterexample of up to DEPTH steps instead of proving.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build}
case $build in /*) ;; *) build=$root/$build ;; esac
rtl=${RTL:-$root/rtl}
work=${WORK:-$build/formal}
budget=${BUDGET_S:-1200}
mode=${MODE:-prove}
depth=${DEPTH:-160}
proofs=("$@")
[ ${#proofs[@]} -eq 0 ] && proofs=(tap row_ready needs_output reset_grant odd_turn)
passed=0
failed=0

# write_sby NAME LEVEL DEFINE: a proof of one mismatch with the RTL's files
write_sby() {
    local name=$1 level=$2 define=$3 design files names file
    case $level in
        stripe) design=stripe_pipeline harness=stripe_mutant_harness check=stripe_check ;;
        *)      design=lbp_top harness=top_mutant_harness check=top_check ;;
    esac
    files=$(tclsh "$root/flow/design_files.tcl" "$root/designs/$design.json" files) || return 1
    names=""
    for file in $files; do
        names="$names $(basename "$file")"
    done
    {
        echo "[options]"
        echo "mode $mode"
        echo "multiclock on"
        if [ "$mode" = bmc ]; then
            echo "depth $depth"
        fi
        echo
        echo "[engines]"
        if [ "$mode" = bmc ]; then
            echo "abc bmc3"
        else
            echo "abc pdr"
        fi
        echo
        echo "[script]"
        echo "read_verilog -formal clock_gate_model.v"
        if [ "$level" = top ]; then
            echo "read_verilog -sv -lib bank_model.v"
        fi
        echo "read_slang --ignore-assertions --top $harness$names ${level}_proofs.sv"
        echo "read_verilog -formal -D$define ${level}_check.v"
        echo "prep -top $check"
        if [ "$level" = top ]; then
            echo "cutpoint -blackbox"
        fi
        echo "flatten"
        echo "techmap"
        echo "opt -fast"
        echo "setundef -undriven -anyseq"
        echo "setundef -anyseq"
        echo
        echo "[files]"
        for file in $files; do
            echo "$rtl/$(basename "$file")"
        done
        echo "$root/tests/formal/clock_gate_model.v"
        echo "$root/tests/formal/${level}_proofs.sv"
        echo "$root/tests/formal/${level}_check.v"
        if [ "$level" = top ]; then
            echo "$root/tests/formal/bank_model.v"
        fi
    } >"$work/$name.sby"
}

mkdir -p "$work"
for proof in "${proofs[@]}"; do
    case $proof in
        tap)          level=stripe define=CHECK_TAP ;;
        row_ready)    level=stripe define=CHECK_ROW_READY ;;
        needs_output) level=stripe define=CHECK_NEEDS_OUTPUT ;;
        reset_grant)  level=top define=CHECK_RESET_GRANT ;;
        odd_turn)     level=top define=CHECK_ODD_TURN ;;
        *)            echo "formal: $proof: FAIL: no such proof"; failed=$((failed + 1)); continue ;;
    esac
    rm -rf "$work/$proof" "$work/$proof.sby"
    if ! write_sby "$proof" "$level" "$define"; then
        echo "formal: $proof: FAIL: the design's file list could not be read"
        failed=$((failed + 1))
        continue
    fi
    (cd "$work" && timeout "$budget" sby -f "$proof.sby" >"$proof.log" 2>&1)
    status=$?
    time_s=$(sed -n 's/.*summary: Elapsed clock time.*(\([0-9]*\)).*/\1/p' "$work/$proof.log" | head -1)
    if [ $status -eq 0 ] && grep -q "DONE (PASS, rc=0)" "$work/$proof.log"; then
        if [ "$mode" = bmc ]; then
            # A bounded search without a counterexample proves nothing
            echo "formal: $proof: FAIL (no counterexample in $depth steps, ${time_s:-?} s)"
            failed=$((failed + 1))
        else
            echo "formal: $proof: PASS (${time_s:-?} s)"
            passed=$((passed + 1))
        fi
    else
        verdict=$(grep -o "DONE ([A-Z]*" "$work/$proof.log" | tail -1 | sed 's/DONE (//')
        [ $status -eq 124 ] && verdict="time-out after $budget s"
        # sby names no step for a counterexample in the first one
        where=""
        if grep -q "failed assertion" "$work/$proof.log"; then
            step=$(sed -n 's/.*failed assertion.* step \([0-9]*\).*/\1/p' "$work/$proof.log" | head -1)
            where=" at step ${step:-0}"
        fi
        echo "formal: $proof: FAIL (${verdict:-no verdict}$where, ${time_s:-?} s, see $work/$proof.log)"
        failed=$((failed + 1))
    fi
done
echo "formal: $passed passed, $failed failed"
[ $failed -eq 0 ]
