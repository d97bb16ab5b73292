#!/usr/bin/env bash
# AXI handshake cycles of two designs in Poppy

set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "sim_axi_cycles: FAIL: $*"
    exit 1
}

source tools/sim_netlist.sh

first=${1:-}
second=${2:-}
work=${3:-build/checks/axi_cycles}
tests=${AXI_TESTS:-axi workload}
start=${AXI_START:-random:1}
period_ns=${PERIOD_NS:-0.709}
threads=${SIM_THREADS:-4}
divider_delay=${DIVIDER_DELAY_NS:-0.02}

[ -n "$first" ] && [ -n "$second" ] \
    || fail "two designs needed, usage: tools/sim_axi_cycles.sh rtl|NETLIST.v rtl|NETLIST.v [WORK_DIR]"
command -v poppy >/dev/null || fail "poppy is not on PATH"
[ -x scripts/axi_cycles ] || fail "scripts/axi_cycles not found"
grep -qE '^random:[0-9]+$|^ones$' <<< "$start" || fail "unknown start state $start, expected random:SEED or ones"
mkdir -p "$work" || fail "cannot make $work"

# Collect the files and start options of each side
declare -A files starts names
for side in first second; do
    design=${!side}
    side_work=$work/$side
    mkdir -p "$side_work" || fail "cannot make $side_work"
    if [ "$design" = rtl ]; then
        [ -f rtl/ccf.sv ] || fail "no rtl/ccf.sv"
        files[$side]="rtl/*.sv tb/models/asap7_cells.v"
        case $start in
        random:*) starts[$side]="--two-state=$start --two-state-module ccf" ;;
        ones) starts[$side]="--two-state=1 --two-state-module ccf" ;;
        esac
        names[$side]=rtl
        echo "sim_axi_cycles: $side design is the RTL from rtl/, flops from a two-state start $start"
    else
        prepare_netlist "$design" "$side_work" "$divider_delay"
        files[$side]="${netlist_files[*]}"
        case $start in
        random:*) starts[$side]="-initreg $start" ;;
        ones) starts[$side]="-initreg 1" ;;
        esac
        names[$side]=$(basename "$(dirname "$design")")/$(basename "$design")
        echo "sim_axi_cycles: $side design is the netlist $design, sha256 $(sha256sum "$design" | cut -c1-16)," \
            "flops from $start"
        echo "sim_axi_cycles: zero delay cells without specify paths, flop outputs 50 ps, divider $divider_model"
    fi
done
[ "${names[first]}" != "${names[second]}" ] || names[second]="${names[second]}'"

# Run each test on both sides and compare the handshakes
failed=0
for test in $tests; do
    for side in first second; do
        log=$work/$side/$test.log
        echo "sim_axi_cycles: $test on ${names[$side]}"
        began=$SECONDS
        poppy sim --timescale 1ns/1ps -nospecify --threads "$threads" --top ccf_tb ${starts[$side]} \
            tb/ccf_bench_pkg.sv tb/ccf_tb.sv ${files[$side]} \
            tb/models/fakeram_256x64.v tb/models/fakeram7_64x256.v \
            +test="$test" +period_ns="$period_ns" +axi_log > "$log" 2>&1
        status=$?
        [ "$status" -eq 0 ] || fail "$test on ${names[$side]} ended with status $status, see $log"
        grep -q '^BENCH PASS$' "$log" && ! grep -qE '^(BENCH FAIL|ERROR )' "$log" \
            || fail "$test on ${names[$side]} gave no PASS, see $log"
        echo "sim_axi_cycles: $test on ${names[$side]}: BENCH PASS, $(grep -c '^AXI ' "$log") handshakes," \
            "$((SECONDS - began)) s"
    done
    scripts/axi_cycles "$work/first/$test.log" "$work/second/$test.log" --names "${names[first]}" "${names[second]}" \
        | sed "s/^axi_cycles: /sim_axi_cycles: $test: /" | tee "$work/$test.txt"
    status=${PIPESTATUS[0]}
    case $status in
    0) ;;
    1) failed=$((failed + 1)) ;;
    *) fail "$test: the comparison could not be made" ;;
    esac
done

[ "$failed" -eq 0 ] || fail "$failed of the tests $tests differ between ${names[first]} and ${names[second]}"
echo "sim_axi_cycles: PASS, ${names[first]} and ${names[second]} give the same AXI handshakes in $tests"
