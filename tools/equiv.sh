#!/usr/bin/env bash
# ============================================================================
# equiv.sh  Proves a level's last netlist equal to its RTL
# ============================================================================
# usage: tools/equiv.sh TOP NETLIST STAGES_DIR WORK_DIR "LIB..." RTL_FILE...
# EQUIV_BOXES names modules kept as black boxes in both designs, and
# EQUIV_REMOVE_PORTS the outputs taken off both (default scan_out, which the
# stitched chains drive). scan_en and test_mode are held low, so the proof
# covers the functional mode. Only exit 0 passes.
set -euo pipefail

top=$1
netlist=$2
stages=$3
work=$4
read -r -a libs <<<"$5"
shift 5
boxes=${EQUIV_BOXES:-}
remove_ports=${EQUIV_REMOVE_PORTS-scan_out}
budget=${EQUIV_BUDGET_S:-3600}

[ ${#libs[@]} -gt 0 ] || { echo "equiv: no library given" >&2; exit 2; }
for file in "$netlist" "${libs[@]}" "$@"; do
    [ -f "$file" ] || { echo "equiv: missing $file" >&2; exit 2; }
done
[ -d "$stages" ] || { echo "equiv: missing $stages" >&2; exit 2; }

# The checker refuses paths through links and inputs in its own folder
mkdir -p "$work"
work=$(cd "$work" && pwd -P)
rm -rf "$work/in"
mkdir -p "$work/in"

ref_options=()
for lib in "${libs[@]}"; do
    ref_options+=(--lib "$lib")
done
for box in $boxes; do
    ref_options+=(--blackbox "$box")
done
for port in $remove_ports; do
    ref_options+=(--remove-port "$port")
done
gatesyn ref --top "$top" "${ref_options[@]}" \
    -o "$work/in/ref.v" --findings "$work/in/findings.txt" "$@"
for box in $boxes; do
    grep -q "^module $box(" "$work/in/ref.v.boxes" ||
        { echo "equiv: $box is not a black box of the reference" >&2; exit 2; }
done

# Removed outputs become wires of the netlist copy, wherever they stand in
# the port list of the top module.
REMOVE="$remove_ports" TOP="$top" perl -0777 -pe '
    BEGIN { @ports = split " ", $ENV{REMOVE}; $top = $ENV{TOP} }
    if (/^module \Q$top\E\s*\((.*?)\);/ms) {
        my ($start, $end, $list) = ($-[1], $+[1], $1);
        for my $port (@ports) {
            $list =~ s/,\s*\Q$port\E(?=\s*(,|$))//s or $list =~ s/^\s*\Q$port\E\s*(,|$)//s
                or die "equiv: $port is not a port of $top\n";
            s/^(\s*)output(\s+(?:\[[^\]]*\]\s*)?\Q$port\E\s*;)/$1wire$2/m
                or die "equiv: $port is not an output of $top\n";
        }
        substr($_, $start, $end - $start) = $list;
    } else {
        die "equiv: no module $top in the netlist\n";
    }
' "$netlist" > "$work/in/net.v"
for port in $remove_ports; do
    if grep -q -E "^ *output .*\b$port\b" "$work/in/net.v"; then
        echo "equiv: $port is still a port of the netlist copy" >&2
        exit 2
    fi
done
cp -r "$stages" "$work/in/stages"

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0, test_mode: 0}
hints: ['in/stages']
budget_wall_s: $budget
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
case $status in
    0) echo "equiv: $top PASSED"; exit 0 ;;
    1) outcome="not equivalent" ;;
    2) outcome="no answer within the budget" ;;
    *) outcome="no proof (the checker refused the job or did not run)" ;;
esac
echo "equiv: $top FAILED: $outcome (exit $status), see $work/run.log"
exit 1
