#!/usr/bin/env bash
# Testbench runs from an all-unknown start in Poppy

set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "sim_xstart: FAIL: $*"
    exit 1
}

design=${1:-}
work=${2:-build/checks/xstart}
tests=${XSTART_TESTS:-workload saturation cadence stalls errors gains axi core_reset cfg_reset both_reset reset_axi swap_reset}
bench=${BENCH_DIR:-tb}
period_ns=${PERIOD_NS:-0.709}
threads=${SIM_THREADS:-4}
limit_s=${XSTART_LIMIT_S:-300}

[ -n "$design" ] || fail "no design given, usage: tools/sim_xstart.sh NETLIST.v|rtl [WORK_DIR]"
command -v poppy >/dev/null || fail "poppy is not on PATH"
[ -f "$bench/ccf_tb.sv" ] && [ -f "$bench/ccf_bench_pkg.sv" ] || fail "no testbench in $bench"
[ -n "$tests" ] || fail "no test named"
mkdir -p "$work" || fail "cannot make $work"

# Collect the design files
if [ "$design" = rtl ]; then
    [ -f rtl/ccf.sv ] || fail "no rtl/ccf.sv"
    echo "sim_xstart: RTL from rtl/"
    design_files=(rtl/*.sv tb/models/asap7_cells.v)
    options=()
else
    source tools/sim_netlist.sh
    prepare_netlist "$design" "$work" "${DIVIDER_DELAY_NS:-0.02}"
    echo "sim_xstart: netlist $design, sha256 $(sha256sum "$design" | cut -c1-16)"
    echo "sim_xstart: zero delay cells without specify paths, flop outputs 50 ps, divider $divider_model"
    design_files=("${netlist_files[@]}")
    options=(-nospecify)
fi

# Run each test from an all-unknown start
# No two-state or initial register option is given, so every flop and memory
# word starts unknown (X), and the divider stays unknown until the power-on
# reset holds it.
passed=0
failed=()
started=$SECONDS
for test in $tests; do
    log=$work/$test.log
    echo "sim_xstart: $test"
    test_start=$SECONDS
    timeout "$limit_s" poppy sim --timescale 1ns/1ps "${options[@]}" --threads "$threads" --top ccf_tb \
        "$bench/ccf_bench_pkg.sv" "$bench/ccf_tb.sv" "${design_files[@]}" \
        tb/models/fakeram_256x64.v tb/models/fakeram7_64x256.v \
        +test="$test" +period_ns="$period_ns" > "$log" 2>&1
    status=$?
    grep -E '^(ERROR |BENCH )' "$log" | sed 's/^/    /'

    # Judge the run
    if [ "$status" -eq 124 ]; then
        reason="no end after $limit_s s"
    elif [ "$status" -ne 0 ]; then
        reason="the simulation ended with status $status"
    elif ! grep -q '^BENCH PASS$' "$log" || grep -qE '^(BENCH FAIL|ERROR )' "$log"; then
        reason="the testbench gave no PASS"
    else
        reason=
    fi
    if [ -n "$reason" ]; then
        echo "sim_xstart: $test FAIL, $reason, see $log"
        failed+=("$test")
    else
        echo "sim_xstart: $test PASS in $((SECONDS - test_start)) s"
        passed=$((passed + 1))
    fi
done

summary="$passed of $(wc -w <<< "$tests") runs passed in $((SECONDS - started)) s"
[ "${#failed[@]}" -eq 0 ] || fail "$summary, failed: ${failed[*]}"
echo "sim_xstart: PASS, $summary"
