#!/usr/bin/env bash
# ============================================================================
# spef_join_bad.sh  The SPEF join must fail on bad inputs
# ============================================================================
# usage: tests/spef_join_bad.sh
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cases=$root/tests/cases/spef_join_bad
python=${FLAT_PYTHON:-python3}
sta=${FLAT_STA:-sta -no_init -no_splash -exit}
lib=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

verdict() {
    echo "spef_join_bad: $1 $2"
    if [ "$1" = PASS ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
}

# join NAME TOP_SPEF TOP_NETLIST PART_SPEF PART_NETLIST INSTANCE...
join() {
    local name=$1 top=$2 top_netlist=$3 part=$4 part_netlist=$5
    shift 5
    local instances=()
    for instance in "$@"; do
        instances+=(--instance "$instance")
    done
    "$python" "$root/flow/checks/spef_join.py" --top-spef "$top" --top-netlist "$top_netlist" \
        --partition-spef "$part" --partition-netlist "$part_netlist" "${instances[@]}" \
        --out "$work/$name.spef" > "$work/$name.log" 2>&1
}

# ----------------------------------------------------------------------------
# Good inputs
# ----------------------------------------------------------------------------
join good "$cases/mini_top.spef" "$cases/mini_top.v" "$cases/mini_part.spef" "$cases/mini_part.v" u_part0 u_part1
status=$?
sed 's/^/  /' "$work/good.log"
nets=$(grep -c '^\*D_NET' "$work/good.spef" 2>/dev/null)
partition_cells=$(grep -c '\*D mini_part' "$work/good.spef" 2>/dev/null)
if [ "$status" -eq 0 ] && [ "$nets" = 8 ] && [ "$partition_cells" = 0 ]; then
    verdict PASS "good: joined into 8 nets, no pin of a partition cell left"
else
    verdict FAIL "good: exit $status, $nets nets, $partition_cells pins of a partition cell"
fi

# The timer must annotate every driver from the joined SPEF. Read one by one,
# the same SPEFs leave the boundary drivers partly annotated when the top
# comes last, and must give the joined timing when the top comes first.
timing() {
    env LIB="$lib" CASES="$cases" SPEFS="$2" $sta "$cases/annotation.tcl" > "$work/$1_sta.log" 2>&1
    sed "s/^/  $1: /" "$work/$1_sta.log" | grep -E 'read_spef|messages|Found|u_part0/u_out/X|arrival'
}
timing joined "$work/good.spef"
timing top_first "$cases/mini_top.spef $cases/mini_part.spef@u_part0 $cases/mini_part.spef@u_part1"
timing top_last "$cases/mini_part.spef@u_part0 $cases/mini_part.spef@u_part1 $cases/mini_top.spef"
if grep -q '^read_spef 1$' "$work/joined_sta.log" && ! grep -q '^messages [1-9]' "$work/joined_sta.log" \
    && grep -q '^Found 0 unannotated drivers' "$work/joined_sta.log" \
    && grep -q '^Found 0 partially unannotated drivers' "$work/joined_sta.log"; then
    verdict PASS "joined_annotated: every driver annotated from the joined SPEF"
else
    verdict FAIL "joined_annotated: see the timer's lines above"
fi
if grep -q '^Found [1-9][0-9]* partially unannotated drivers' "$work/top_last_sta.log"; then
    verdict PASS "top_last_partial: $(grep '^Found [0-9]* partially' "$work/top_last_sta.log")"
else
    verdict FAIL "top_last_partial: no partly annotated driver with the top read last"
fi
joined_path=$(grep -E 'u_part0/u_out/X|data arrival' "$work/joined_sta.log")
if [ -n "$joined_path" ] && [ "$joined_path" = "$(grep -E 'u_part0/u_out/X|data arrival' "$work/top_first_sta.log")" ]; then
    verdict PASS "top_first_equal: the same load and arrival as the joined SPEF"
else
    verdict FAIL "top_first_equal: the joined SPEF and the top read first differ"
fi

# A partition at twice the top's capacitance unit is scaled into the top's
sed 's/^\*C_UNIT 1 PF$/*C_UNIT 2 PF/' "$cases/mini_part.spef" > "$work/scaled_part.spef"
join scaled "$cases/mini_top.spef" "$cases/mini_top.v" "$work/scaled_part.spef" "$cases/mini_part.v" u_part0 u_part1
if [ $? -eq 0 ] && grep -q 'scaled by 2$' "$work/scaled.log" && grep -q '^\*D_NET \*103 0.008$' "$work/scaled.spef"; then
    verdict PASS "scaled: partition capacitance doubled"
else
    verdict FAIL "scaled: $(tail -1 "$work/scaled.log")"
fi

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# Cases: name, input edited, sed script (or the instances given), and the
# words expected in the error, with + for a space
case_list=(
    "part_net_missing   mini_part.spef  part_net_missing.sed  partition+SPEF+has+no+net"
    "top_net_missing    mini_top.spef   top_net_missing.sed   no+top+net+reaches"
    "unparsed_line      mini_part.spef  unparsed_line.sed     unparsed+line"
    "no_end             mini_top.spef   no_end.sed            has+no+*END"
    "unmapped_name      mini_part.spef  unmapped_name.sed     not+in+the+name+map"
    "dangling_node      mini_top.spef   dangling_node.sed     is+a+node+of+no+net"
    "unknown_instance   mini_top.v      unknown_instance.sed  no+instance+pin"
    "unknown_net        mini_part.v     unknown_net.sed       net+n1+is+not+in"
    "unknown_port       mini_top.spef   unknown_port.sed      has+no+port+b"
    "feedthrough        mini_part.spef  feedthrough.sed       reaches+2+ports"
    "instance_left_out  instances       u_part0               u_part1+is+not+joined"
)
for entry in "${case_list[@]}"; do
    read -r name input edit expected <<< "$entry"
    declare -A inputs=(
        [mini_top.spef]=$cases/mini_top.spef [mini_top.v]=$cases/mini_top.v
        [mini_part.spef]=$cases/mini_part.spef [mini_part.v]=$cases/mini_part.v
    )
    instances="u_part0 u_part1"
    if [ "$input" = instances ]; then
        instances=$edit
    else
        sed -f "$cases/$edit" "${inputs[$input]}" > "$work/$name.$input"
        if cmp -s "${inputs[$input]}" "$work/$name.$input"; then
            verdict FAIL "$name: the edit changed nothing"
            continue
        fi
        inputs[$input]=$work/$name.$input
    fi
    join "$name" "${inputs[mini_top.spef]}" "${inputs[mini_top.v]}" \
        "${inputs[mini_part.spef]}" "${inputs[mini_part.v]}" $instances
    status=$?
    message=$(grep 'spef_join: ERROR' "$work/$name.log")
    if [ "$status" -ne 0 ] && [ -n "$message" ] && [ ! -e "$work/$name.spef" ] \
        && echo "$message" | grep -qF "${expected//+/ }"; then
        verdict PASS "$name: exit $status, $message"
    else
        verdict FAIL "$name: exit $status, $(tail -1 "$work/$name.log")"
    fi
done

echo "spef_join_bad: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
