#!/usr/bin/env bash
# ============================================================================
# sources.sh  Patched copy of the RTL, model and testbench
# ============================================================================
# usage: flow/eco/sources.sh OUT_DIR PATCH...
set -euo pipefail

out=$1
shift
rm -rf "$out"
mkdir -p "$out"
cp -a rtl model tb "$out/"
for patch in "$@"; do
    patch --batch --forward --no-backup-if-mismatch -p1 -d "$out" < "$patch"
done
