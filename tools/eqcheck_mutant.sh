#!/usr/bin/env bash
# Equivalence of a mutated input unit against the RTL

set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "eqcheck_mutant: FAIL: $*"
    exit 1
}

mutant=${1:-}
work=${2:-build/checks/eqcheck_mutant}
flow_home=${FLOW_HOME:-/opt/orfs/flow}

[ -n "$mutant" ] || fail "no mutant given, usage: tools/eqcheck_mutant.sh MUTANT.patch [WORK_DIR]"
[ -f "$mutant" ] || fail "no mutant patch $mutant"
for tool in gatesyn eqcheck patch; do
    command -v "$tool" >/dev/null || fail "$tool is not on PATH"
done

# Copy the RTL and apply the mutant
mkdir -p "$work" || fail "cannot make $work"
work=$(realpath "$work")
rm -rf "$work/rtl" "$work/synth"
cp -r rtl "$work/rtl" || fail "cannot copy rtl/"
patch -s -o "$work/ccf_input.sv" rtl/ccf_input.sv < "$mutant" > "$work/patch.log" 2>&1 \
    || fail "the mutant patch does not apply, see $work/patch.log"
mv "$work/ccf_input.sv" "$work/rtl/ccf_input.sv"
cmp -s rtl/ccf_input.sv "$work/rtl/ccf_input.sv" && fail "the mutant patch changes nothing"
echo "eqcheck_mutant: mutant from $mutant"

# Synthesize the mutated RTL as the flow does
echo "eqcheck_mutant: synthesizing the mutated RTL"
SYNTH_THREADS=${SYNTH_THREADS:-4} SYNTH_LEAK_PRICE=${SYNTH_LEAK_PRICE:-0.4} FLOW_HOME=$flow_home \
    DONT_USE_CELLS="${DONT_USE_CELLS:-*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}" \
    gatesyn tools/synth.tcl "$work/synth" constraints/ccf_func.sdc "$work"/rtl/*.sv > "$work/synth.log" 2>&1 \
    || fail "synthesis failed, see $work/synth.log"
[ -s "$work/synth/ccf.v" ] || fail "synthesis wrote no netlist"

# Compare the mutated netlist with the clean RTL
RTL_FILES="$(ls rtl/*.sv | sort | tr '\n' ' ')" SYNTH_DIR="$work/synth" FLOW_HOME=$flow_home \
    EQCHECK_THREADS=${EQCHECK_THREADS:-4} tools/eqcheck.sh "$work/synth/ccf.v" "$work/eqcheck"
