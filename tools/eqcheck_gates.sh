#!/usr/bin/env bash
# Equivalence of two single-clock designs, register by register

set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "eqcheck_gates: FAIL: $*"
    exit 1
}

golden=${1:-}
candidate=${2:-}
work=${3:-build/checks/gate_equivalence/proof}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
lib_dir=$flow_home/platforms/asap7/lib/NLDM
budget=${EQCHECK_BUDGET_S:-300}
threads=${EQCHECK_THREADS:-4}

[ -n "$candidate" ] || fail "usage: tools/eqcheck_gates.sh GOLDEN.json CANDIDATE.json [WORK_DIR]"
for design in "$golden" "$candidate"; do
    [ -s "$design" ] || fail "no design $design"
done
for tool in eqcheck yosys timeout; do
    command -v "$tool" >/dev/null || fail "$tool is not on PATH"
done
libraries=()
for macro in fakeram_256x64 fakeram7_64x256; do
    [ -f "$lib_dir/$macro.lib" ] || fail "no library of $macro in $lib_dir"
    libraries+=("$lib_dir/$macro.lib")
done

# Resolve the work folder, since eqcheck refuses a path through a symbolic link
mkdir -p "$work/in" || fail "cannot make $work"
work=$(realpath "$work")
rm -f "$work"/in/*.v "$work/report.json" "$work/eqcheck.log"

# Write the golden in word cells and the candidate in gate cells
# eqcheck reads neither x constants nor Yosys's $bmux, $demux and $bwmux, so
# undefined values are tied low on both sides and those cells are lowered.
echo "eqcheck_gates: writing the golden and the candidate"
yosys -q -l "$work/golden.log" -p "read_json $(realpath "$golden"); setundef -zero; techmap;
    opt_clean -purge; write_verilog -noexpr -noattr $work/in/golden.v" > /dev/null 2>&1 \
    || fail "cannot write the golden, see $work/golden.log"
yosys -q -l "$work/candidate.log" -p "read_json $(realpath "$candidate"); setundef -zero; techmap;
    opt_clean -purge; write_verilog -noexpr -noattr $work/in/candidate.v" > /dev/null 2>&1 \
    || fail "cannot write the candidate, see $work/candidate.log"

# Write the job
# Registers are paired by name and compared from the first frame, with the
# macros as boxes compared at their pins.
quoted_libraries=$(printf "'%s', " "${libraries[@]}")
cat > "$work/job.yaml" <<EOF
input_paths: ['in/golden.v', 'in/candidate.v']
verilog_design1_top: 'ccf'
verilog_design2_top: 'ccf'
liberty_files: [${quoted_libraries%, }]
registers: paired
fine_cells: both
clock: ['core_clk']
threads: $threads
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# Run the checker in the work folder
echo "eqcheck_gates: checking, budget $budget s on $threads threads"
start=$(date +%s)
(cd "$work" && timeout --kill-after=30 $((budget + 120)) eqcheck --config job.yaml) > "$work/eqcheck.out" 2>&1
status=$?
elapsed=$(($(date +%s) - start))
verdict=$(grep -o 'Verdict: .*' "$work/eqcheck.out" | tail -1)
echo "eqcheck_gates: ${verdict:-no verdict}"
grep -o 'diagnosis: .*' "$work/eqcheck.out" | head -8
echo "eqcheck_gates: exit $status after $elapsed s, see $work/eqcheck.out"

# Read the result
case $status in
0) ;;
1) fail "the designs differ" ;;
2) fail "no answer within the budget" ;;
3) fail "the candidate was refused" ;;
4) fail "the job, a library or the golden was refused" ;;
124 | 137) fail "the checker was stopped after $elapsed s" ;;
*) fail "the checker could not run (exit $status)" ;;
esac
[[ $verdict == "Verdict: EQUIVALENT"* ]] || fail "exit 0 without an EQUIVALENT verdict"
[[ $verdict == *"register by register"* ]] || fail "the registers were not paired one to one"
echo "eqcheck_gates: PASS ($elapsed s)"
