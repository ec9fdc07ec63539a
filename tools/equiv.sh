#!/usr/bin/env bash
# ============================================================================
# equiv.sh  Proves a level's last netlist equal to its RTL
# ============================================================================
# usage: tools/equiv.sh TOP NETLIST STAGES_DIR WORK_DIR LIB RTL_FILE...
# The scan outputs are taken off both designs, and scan_en and test_mode are
# held low, so the proof covers the functional mode. Only exit 0 passes.
set -euo pipefail

top=$1
netlist=$2
stages=$3
work=$4
lib=$5
shift 5

for file in "$netlist" "$lib" "$@"; do
    [ -f "$file" ] || { echo "equiv: missing $file" >&2; exit 2; }
done
[ -d "$stages" ] || { echo "equiv: missing $stages" >&2; exit 2; }

# The checker refuses paths through links and inputs in its own folder
mkdir -p "$work"
work=$(cd "$work" && pwd -P)
rm -rf "$work/in"
mkdir -p "$work/in"

gatesyn ref --top "$top" --lib "$lib" --remove-port scan_out \
    -o "$work/in/ref.v" --findings "$work/in/findings.txt" "$@"

sed -e '/^    scan_out,$/d' \
    -e 's/^ output \[7:0\] scan_out;/ wire [7:0] scan_out;/' \
    "$netlist" > "$work/in/net.v"
if grep -q '^ output .*scan_out' "$work/in/net.v"; then
    echo "equiv: scan_out is still a port of the netlist copy" >&2
    exit 2
fi
cp -r "$stages" "$work/in/stages"

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['$lib']
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0, test_mode: 0}
hints: ['in/stages']
budget_wall_s: 3600
threads: 4
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
grep 'Verdict' run.log || true
if [ $status -ne 0 ]; then
    echo "equiv: $top FAILED (exit $status), see $work/run.log"
    exit 1
fi
echo "equiv: $top PASSED"
