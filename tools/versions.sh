#!/usr/bin/env bash
# ============================================================================
# versions.sh  Version of each flow step's tool, by step
# ============================================================================
# The step names stand in for the tools' names, so that the release manifest
# outside this folder names no tool. A tool that prints no version fails.
set -u

failed=0
row() {
    local step=$1
    shift
    local text
    text=$("$@" 2>&1 | head -n 1 | sed -E 's/\b(gatesyn|laypnr|poppy|eqcheck)\b ?//g; s/ +$//')
    if [ -z "$text" ] || ! command -v "$1" >/dev/null; then
        text="missing"
        failed=1
    fi
    printf '%-22s %s\n' "$step" "$text"
}

row "synthesis"            gatesyn --version
row "layout"               laypnr -version
row "simulation"           poppy --version
row "equivalence"          eqcheck --version
row "checks (OpenROAD)"    openroad -version
row "GDS merge (KLayout)"  "${PYTHON_EXE:-python3}" -c 'import klayout.db as db; print(db.__version__)'
row "sign-off"             signoff --version
exit $failed
