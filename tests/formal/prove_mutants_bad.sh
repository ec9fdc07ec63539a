#!/usr/bin/env bash
# ============================================================================
# prove_mutants_bad.sh  Mutant proofs must fail on edited RTL
# ============================================================================
# usage: tests/formal/prove_mutants_bad.sh [PROOF...]
# Each proof runs on a copy of rtl/ edited by its case's sed script, which
# lets the mutant's change reach a later register. Every proof must fail
# with a counterexample, which a bounded search of 160 steps finds faster
# than the proof's engine.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cases=$root/tests/cases/formal_bad
build=${BUILD:-$root/build}
case $build in /*) ;; *) build=$root/$build ;; esac
work=$build/formal_bad
proofs=("$@")
[ ${#proofs[@]} -eq 0 ] && proofs=(tap row_ready needs_output reset_grant odd_turn)
passed=0
failed=0

rm -rf "$work"
mkdir -p "$work"
for proof in "${proofs[@]}"; do
    case $proof in
        tap | needs_output) edited=window_builder.sv ;;
        row_ready)          edited=stripe_config.sv ;;
        reset_grant)        edited=row_buffer.sv ;;
        odd_turn)           edited=lbp_bank_tier.sv ;;
        *) echo "formal_bad: $proof: FAIL: no such case"; failed=$((failed + 1)); continue ;;
    esac

    # Edited copy of the RTL
    mkdir -p "$work/$proof/rtl"
    cp "$root"/rtl/*.sv "$work/$proof/rtl/"
    sed -i -f "$cases/$proof.sed" "$work/$proof/rtl/$edited"
    if cmp -s "$root/rtl/$edited" "$work/$proof/rtl/$edited"; then
        echo "formal_bad: $proof: FAIL: the case's sed script changed nothing"
        failed=$((failed + 1))
        continue
    fi

    RTL=$work/$proof/rtl WORK=$work/$proof/proof MODE=bmc "$root/tests/formal/prove_mutants.sh" "$proof" >"$work/$proof.log" 2>&1
    if grep -q "^formal: $proof: FAIL (FAIL at step" "$work/$proof.log"; then
        echo "formal_bad: $proof: PASS ($(sed -n "s/^formal: $proof: FAIL (FAIL \(at step [0-9]*\).*/counterexample \1/p" "$work/$proof.log"))"
        passed=$((passed + 1))
    else
        echo "formal_bad: $proof: FAIL ($(grep "^formal: $proof:" "$work/$proof.log"))"
        failed=$((failed + 1))
    fi
done
echo "formal_bad: $passed passed, $failed failed"
[ $failed -eq 0 ]
