#!/usr/bin/env bash
# Reset X-check simulation in Poppy

set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "sim_xcheck: FAIL: $*"
    exit 1
}

rtl=${1:-rtl}
work=${2:-build/checks/xcheck}
seeds=${XCHECK_SEEDS:-1 2 3}
threads=${SIM_THREADS:-4}

command -v poppy >/dev/null || fail "poppy is not on PATH"
[ -f "$rtl/ccf.sv" ] || fail "no ccf.sv in $rtl, usage: tools/sim_xcheck.sh [RTL_DIR] [WORK_DIR]"
mkdir -p "$work" || fail "cannot make $work"

for seed in $seeds; do
    # Run one seed in four states from an unknown start
    echo "sim_xcheck: RTL from $rtl, seed $seed"
    log=$work/xcheck_$seed.log
    poppy sim --threads "$threads" --top xcheck_tb --seed "$seed" \
        tests/xcheck_tb.sv "$rtl"/*.sv tb/models/asap7_cells.v \
        tb/models/fakeram_256x64.v tb/models/fakeram7_64x256.v \
        +seed="$seed" > "$log" 2>&1
    status=$?
    cat "$log"

    # Read the results
    unknowns=0
    phases=0
    verdict=
    while IFS= read -r line; do
        case "$line" in
        "xcheck: PASS") verdict=pass ;;
        "xcheck: FAIL"*) verdict=fail ;;
        "xcheck: "*" done, "*" unknown samples, "*)
            count=$(sed -nE 's/^xcheck: .* done, ([0-9]+) unknown samples, [0-9]+ beats in, [0-9]+ out, [0-9]+ writes, [0-9]+ reads so far$/\1/p' <<< "$line")
            [ -n "$count" ] || fail "cannot parse: $line"
            unknowns=$((unknowns + count))
            phases=$((phases + 1))
            ;;
        "xcheck: "*" is "*" ns in "*) ;;
        "xcheck: seed "* | "xcheck: "*" too few to exercise the ports") ;;
        "xcheck: "*) fail "cannot parse: $line" ;;
        esac
    done < "$log"

    [ "$status" -eq 0 ] || fail "seed $seed: the simulation ended with status $status, $unknowns unknown samples"
    [ "$verdict" = pass ] || fail "seed $seed: the testbench gave no PASS"
    [ "$phases" -ge 10 ] || fail "seed $seed: only $phases phases reported"
    [ "$unknowns" -eq 0 ] || fail "seed $seed: $unknowns unknown samples"
done
echo "sim_xcheck: PASS, seeds $seeds"
