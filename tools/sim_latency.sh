#!/usr/bin/env bash
# Chain latency of the workload in Poppy

set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "sim_latency: FAIL: $*"
    exit 1
}

source tools/sim_netlist.sh

design=${1:-}
work=${2:-build/checks/latency}
starts=${LATENCY_STARTS:-random:1 random:2 random:3 ones}
period_ns=${PERIOD_NS:-0.709}
threads=${SIM_THREADS:-4}

[ -n "$design" ] || fail "no design given, usage: tools/sim_latency.sh NETLIST.v|rtl [WORK_DIR]"
command -v poppy >/dev/null || fail "poppy is not on PATH"
mkdir -p "$work" || fail "cannot make $work"

# Collect the design files
if [ "$design" = rtl ]; then
    [ -f rtl/ccf.sv ] || fail "no rtl/ccf.sv"
    echo "sim_latency: RTL from rtl/, flops from a two-state start"
    design_files=(rtl/*.sv tb/models/asap7_cells.v)
else
    prepare_netlist "$design" "$work" "${DIVIDER_DELAY_NS:-0.02}"
    echo "sim_latency: netlist $design, sha256 $(sha256sum "$design" | cut -c1-16)"
    echo "sim_latency: zero delay cells without specify paths, flop outputs 50 ps, divider $divider_model"
    design_files=("${netlist_files[@]}")
fi

# Run the workload from each start state
# A table row holds the chain, then for each side of the swap the beats, four
# figures in cycles and four in samples.
side_pattern='[a-z]+ +[0-9]+ beats( +[0-9]+){4} cycles( +[0-9]+){4} samples'
row_pattern="^LATENCY chain +[0-9]+ $side_pattern $side_pattern\$"
reference=
latency_cycles=
declare -A seen
for start in $starts; do
    case "$design:$start" in
    rtl:random:*) start_options=(--two-state="$start" --two-state-module ccf) ;;
    rtl:ones) start_options=(--two-state=1 --two-state-module ccf) ;;
    *:random:*) start_options=(-initreg "$start") ;;
    *:ones) start_options=(-initreg 1) ;;
    *) fail "unknown start state $start, expected random:SEED or ones" ;;
    esac
    name=${start//:/}
    log=$work/workload_$name.log
    echo "sim_latency: workload from start $start"
    poppy sim --timescale 1ns/1ps -nospecify --threads "$threads" --top ccf_tb "${start_options[@]}" \
        tb/ccf_bench_pkg.sv tb/ccf_tb.sv "${design_files[@]}" \
        tb/models/fakeram_256x64.v tb/models/fakeram7_64x256.v \
        +test=workload +period_ns="$period_ns" > "$log" 2>&1
    status=$?
    grep -E '^(\[[0-9]+\] workload: |LATENCY |FIGURE |ERROR |BENCH )' "$log"

    # Read the table
    seen=()
    cycles=
    rows=0
    swap=
    stalls=
    table=$work/latency_$name.txt
    : > "$table"
    while IFS= read -r line; do
        case "$line" in
        "LATENCY swap at input beat "*)
            swap=$(sed -nE 's/^LATENCY swap at input beat ([0-9]+), .*$/\1/p' <<< "$line")
            [ -n "$swap" ] || fail "cannot parse: $line"
            ;;
        "LATENCY chain "*)
            grep -qE "$row_pattern" <<< "$line" || fail "cannot parse: $line"
            read -r -a value <<< "$(sed -E 's/[a-z]+//g' <<< "${line#LATENCY chain }")"
            chain=${value[0]}
            [ -z "${seen[$chain]:-}" ] || fail "chain $chain reported twice"
            seen[$chain]=1
            rows=$((rows + 1))
            for side in 1 10; do
                [ "${value[$side]}" -gt 0 ] || fail "chain $chain has no beat on one side of the swap"
                for offset in 1 2 3 4; do
                    [ "${value[$((side + offset))]}" -eq "${value[2]}" ] \
                        || fail "chain $chain latency not constant in cycles: $line"
                    [ "${value[$((side + offset + 4))]}" -eq 126 ] \
                        || fail "chain $chain latency not 126 samples: $line"
                done
            done
            [ -z "$cycles" ] || [ "${value[2]}" -eq "$cycles" ] || fail "chain $chain differs from the chains before it: $line"
            cycles=${value[2]}
            ;;
        "LATENCY out_ready low in "*)
            stalls=$(sed -nE 's/^LATENCY out_ready low in ([0-9]+) cycles, output held in ([0-9]+) cycles, input stalled in ([0-9]+) cycles$/\1 \2 \3/p' <<< "$line")
            [ -n "$stalls" ] || fail "cannot parse: $line"
            ;;
        "LATENCY "*) fail "cannot parse: $line" ;;
        *) continue ;;
        esac
        echo "$line" >> "$table"
    done < "$log"

    # Judge the run
    [ "$status" -eq 0 ] || fail "start $start: the simulation ended with status $status, see $log"
    grep -q '^BENCH PASS$' "$log" && ! grep -qE '^(BENCH FAIL|ERROR )' "$log" \
        || fail "start $start: the testbench gave no PASS, see $log"
    [ -n "$swap" ] || fail "start $start: no swap line in $log"
    [ "$rows" -eq 16 ] || fail "start $start: $rows chains reported, 16 expected"
    [ "$stalls" = "0 0 0" ] || fail "start $start: out_ready low, output held and input stalled cycles $stalls"
    if [ -z "$reference" ]; then
        reference=$table
        latency_cycles=$cycles
        cp "$table" "$work/latency.txt"
    else
        cmp -s "$reference" "$table" || fail "start $start gives another table than the first start"
    fi
done
echo "sim_latency: PASS, 16 chains at $latency_cycles cycles and 126 samples before and after the swap at beat $swap, no stall, starts $starts"
