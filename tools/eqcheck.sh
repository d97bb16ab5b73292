#!/usr/bin/env bash
# Equivalence check against the RTL

set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "eqcheck: FAIL: $*"
    exit 1
}

netlist=${1:-}
source_name=$netlist
work=${2:-build/eqcheck/$(basename "$(dirname "$netlist")")_$(basename "${netlist%.*}")}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
lib_dir=$flow_home/platforms/asap7/lib/NLDM
synth_dir=${SYNTH_DIR:-build/flow/synth}
budget=${EQCHECK_BUDGET_S:-300}
threads=${EQCHECK_THREADS:-4}
scan_outputs=scan_out
read -r -a rtl_files <<< "${RTL_FILES:-$(ls rtl/*.sv | sort | tr '\n' ' ')}"

[ -n "$netlist" ] || fail "no netlist given, usage: tools/eqcheck.sh NETLIST.v|DATABASE.odb [WORK_DIR]"
[ -f "$netlist" ] || fail "netlist $netlist not found"
[ "${#rtl_files[@]}" -gt 0 ] || fail "no RTL files"
for tool in gatesyn eqcheck timeout; do
    command -v "$tool" >/dev/null || fail "$tool is not on PATH"
done

# Resolve the work folder
# eqcheck refuses a path through a symbolic link, and build/ is one, so
# every path that it sees is written out in full.
mkdir -p "$work" || fail "cannot make $work"
work=$(realpath "$work")
inputs=$work/in
rm -rf "$inputs"
mkdir -p "$inputs" || fail "cannot make $inputs"
echo "eqcheck: working in $work"

# Collect the libraries of synthesis
libraries=()
for vt in LVT SLVT; do
    for group in AO INVBUF OA SEQ SIMPLE; do
        found=$(ls "$lib_dir"/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib* 2>/dev/null | head -1)
        [ -n "$found" ] || fail "no $group $vt library in $lib_dir"
        libraries+=("$found")
    done
done
for macro in fakeram_256x64 fakeram7_64x256; do
    [ -f "$lib_dir/$macro.lib" ] || fail "no library of $macro in $lib_dir"
    libraries+=("$lib_dir/$macro.lib")
done

# Write the netlist from a database without its physical cells
case "$netlist" in
*.odb)
    command -v laypnr >/dev/null || fail "laypnr is not on PATH"
    echo "eqcheck: writing the netlist of $netlist"
    cat > "$work/write_netlist.tcl" <<EOF
read_db $(realpath "$netlist")

# Leave out masters without signal pins (fill, decap, tap)
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [\$lib getMasters] {
        set signals 0
        foreach term [\$master getMTerms] {
            if {[\$term getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {\$signals == 0} {
            lappend physical [\$master getName]
        }
    }
}
write_verilog -remove_cells \$physical $work/netlist.v
EOF
    laypnr -exit -no_init "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
        || fail "laypnr could not write the netlist, see $work/write_netlist.log"
    netlist=$work/netlist.v
    ;;
*.v) ;;
*) fail "$netlist is neither a .v netlist nor an .odb database" ;;
esac
grep -qE '^\s*module\s+ccf\b' "$netlist" || fail "$netlist holds no module ccf"

# Count cells and flops
cells=$(grep -cE '^\s*[A-Za-z0-9_]+_ASAP7_75t_[A-Z]+\s' "$netlist")
scan_flops=$(grep -cE '^\s*SDF[HL]x[0-9]+_ASAP7_75t_[A-Z]+\s' "$netlist")
plain_flops=$(grep -cE '^\s*DFF[A-Z]*x[0-9]+_ASAP7_75t_[A-Z]+\s' "$netlist")
macros=$(grep -cE '^\s*fakeram[0-9]*_[0-9]+x[0-9]+\s' "$netlist")
echo "eqcheck: $netlist holds $cells cells, $scan_flops scan flops, $plain_flops plain flops and $macros macros"

# Take the scan outputs off a copy of the netlist
# The ports leave the module header and their declarations become wires, so
# the cells that drive them stay and are read by nothing.
echo "eqcheck: copying the netlist without $scan_outputs"
awk -v drop="$scan_outputs" '
BEGIN { state = 0 }
state == 0 && /^[ \t]*module[ \t]+ccf[ \t]*\(/ { state = 1; header = "" }
state == 1 {
    header = header " " $0
    if (index($0, ");") == 0)
        next
    open_at = index(header, "(")
    close_at = index(header, ");")
    count = split(substr(header, open_at + 1, close_at - open_at - 1), ports, ",")
    kept = ""
    for (i = 1; i <= count; i++) {
        name = ports[i]
        gsub(/[ \t]/, "", name)
        if (name != drop)
            kept = kept (kept == "" ? "" : ", ") name
    }
    print "module ccf(" kept ");"
    state = 2
    next
}
state == 2 && $0 ~ "^[ \t]*output[ \t]+(\\[[^]]*\\][ \t]*)?" drop "[ \t]*;" {
    sub(/output/, "wire")
    removed++
}
state == 2 && /^[ \t]*endmodule/ { state = 3 }
{ print }
END { if (removed != 1) exit 1 }' "$netlist" > "$inputs/net.v" \
    || fail "the output $scan_outputs was not found exactly once in $netlist"
grep -qE "^\s*output\s.*\b$scan_outputs\b" "$inputs/net.v" && fail "$scan_outputs is still an output of the copy"

# Build the reference from the RTL
echo "eqcheck: building the reference from ${#rtl_files[@]} RTL files"
lib_options=()
for library in "${libraries[@]}"; do
    lib_options+=(--lib "$library")
done
gatesyn ref --top ccf "${lib_options[@]}" --remove-port "$scan_outputs" --threads "$threads" \
    --findings "$inputs/ref.findings" -o "$inputs/ref.v" "${rtl_files[@]}" > "$work/ref.log" 2>&1 \
    || fail "the reference could not be built, see $work/ref.log"
[ -s "$inputs/ref.v" ] && [ -f "$inputs/ref.v.boxes" ] || fail "the reference or its box list is missing"
grep -q '^stop' "$inputs/ref.findings" && fail "the reference was stopped, see $inputs/ref.findings"
echo "eqcheck: reference findings by kind:" $(cut -d' ' -f1 "$inputs/ref.findings" | sort | uniq -c | awk '{print $2 "=" $1}')

# Copy the synthesis stages as hints
# The hints only guide the search, so a check without them is still sound
# but can take far longer.
hints_line=
if [ -f "$synth_dir/stages/hints.lec" ]; then
    cp -r "$synth_dir/stages" "$inputs/stages" || fail "cannot copy the stages of $synth_dir"
    hints_line="hints: ['in/stages']"
    echo "eqcheck: hints from $synth_dir/stages"
else
    echo "eqcheck: no stages in $synth_dir, running without hints"
fi

# Write the job
# core_clk is the only clock input. cfg_clk is divided from it by a flop and
# reaches its registers through the test clock mux and clock gates, which the
# checker counts as further clocks, so control_rule is turned off and pulses
# on clocks and resets go unchecked. Timing and crossings are sign-off's.
quoted_libraries=$(printf "'%s', " "${libraries[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'ccf'
verilog_design2_top: 'ccf'
liberty_files: [${quoted_libraries%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
threads: $threads
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF
[ -z "$hints_line" ] || echo "$hints_line" >> "$work/job.yaml"

# Run the checker in the work folder
echo "eqcheck: checking, budget $budget s on $threads threads"
rm -f "$work/report.json" "$work/eqcheck.log"
start=$(date +%s)
(cd "$work" && timeout --kill-after=30 $((budget + 120)) eqcheck --config job.yaml) > "$work/eqcheck.out" 2>&1
status=$?
elapsed=$(($(date +%s) - start))
verdict=$(grep -o 'Verdict: .*' "$work/eqcheck.out" | tail -1)
echo "eqcheck: ${verdict:-no verdict}"
echo "eqcheck: exit $status after $elapsed s, see $work/eqcheck.out"

# Read the result
# Only exit 0 is a proof. Exit 2 (no answer) and a time-out fail as well.
case $status in
0) ;;
1) fail "the netlist differs from the RTL" ;;
2) fail "no answer within the budget" ;;
3) fail "the netlist was refused" ;;
4) fail "the job, a library or the reference was refused" ;;
124 | 137) fail "the checker was stopped after $elapsed s" ;;
*) fail "the checker could not run (exit $status)" ;;
esac
[[ $verdict == "Verdict: EQUIVALENT"* ]] || fail "exit 0 without an EQUIVALENT verdict"
echo "eqcheck: PASS, $source_name is equivalent to the RTL ($elapsed s)"
