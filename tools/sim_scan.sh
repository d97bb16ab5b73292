#!/usr/bin/env bash
# Scan shift simulation in Poppy

set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "sim_scan: FAIL: $*"
    exit 1
}

netlist=${1:-}
work=${2:-build/checks/scan}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
kit_models=$flow_home/platforms/asap7/verilog/stdcell
threads=${SIM_THREADS:-4}

[ -n "$netlist" ] || fail "no netlist given, usage: tools/sim_scan.sh NETLIST.v|DATABASE.odb [WORK_DIR]"
[ -f "$netlist" ] || fail "netlist $netlist not found"
command -v poppy >/dev/null || fail "poppy is not on PATH"
[ -d "$kit_models" ] || fail "kit cell models not found in $kit_models"
mkdir -p "$work" || fail "cannot make $work"

# Write the netlist from a database
case "$netlist" in
*.odb)
    command -v laypnr >/dev/null || fail "laypnr is not on PATH"
    echo "sim_scan: writing the netlist of $netlist"
    printf 'read_db %s\nwrite_verilog %s\n' "$(realpath "$netlist")" "$(realpath "$work")/netlist.v" \
        > "$work/write_netlist.tcl"
    laypnr -exit -no_init "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
        || fail "laypnr could not write the netlist, see $work/write_netlist.log"
    netlist=$work/netlist.v
    ;;
*.v) ;;
*) fail "$netlist is neither a .v netlist nor an .odb database" ;;
esac
grep -q '^module ccf\b' "$netlist" || fail "$netlist holds no module ccf"

# Count the scan flops
# Spare flops for changes in metal stand on no chain while their clock is
# on their group's tie net, so they are counted apart.
all_scan_flops=$(grep -cE '^\s*SDF[HL]x[0-9]+_ASAP7_75t_[A-Z]+\s' "$netlist")
spare_flops=$(perl -0777 -ne '$count = 0;
    while (/^\s*SDF[HL]x\d+_ASAP7_75t_[A-Z]+\s+spare_\d\d_\w+\s*\((.*?)\);/msg) {
        $count++ if $1 =~ /\.CLK\(\s*spare_\d\d_low\s*\)/;
    }
    print "$count\n"' "$netlist") || fail "cannot count the spare flops"
scan_flops=$((all_scan_flops - spare_flops))
plain_flops=$(grep -cE '^\s*DFF[A-Z]*x[0-9]+_ASAP7_75t_[A-Z]+\s' "$netlist")
echo "sim_scan: $netlist holds $scan_flops scan flops and $plain_flops plain flops"
if [ "$spare_flops" -gt 0 ]; then
    echo "sim_scan: and $spare_flops spare flops off the chains (spare cells for changes in metal, inputs tied low until used)"
fi
[ "$scan_flops" -gt 0 ] || fail "no scan flops, the netlist has not been through scan insertion"
[ "$plain_flops" -eq 0 ] || fail "$plain_flops flops are not scan flops"

# Copy the kit's cell models for every Vt
# The kit ships models for RVT alone, so each module is repeated with the LVT
# and SLVT suffixes. Flop outputs get 50 ps of delay so that flops on deeper
# branches of the unannotated clock tree never see the new value of their
# scan input in the same time step.
cells=$work/asap7_cells.v
awk '
/^[ \t]*module[ \t]/ { inside = 1; text = "" }
inside { text = text $0 "\n" }
!inside { print }
inside && /^[ \t]*endmodule/ {
    inside = 0
    if (text ~ /module (DFF|SDF)/)
        sub(/buf \(Q/, "buf #0.05 (Q", text)
    split("L SL R", vt, " ")
    for (i = 1; i <= 3; i++) {
        copy = text
        gsub(/_ASAP7_75t_R/, "_ASAP7_75t_" vt[i], copy)
        printf "%s", copy
    }
}' "$kit_models"/asap7sc7p5t_*.v "$kit_models/empty.v" > "$cells" \
    || fail "cannot copy the cell models"
[ "$(grep -c 'buf #0.05 (Q' "$cells")" -gt 0 ] || fail "flop outputs in the cell models not found"

# Run the testbench
echo "sim_scan: shifting every chain in shift mode"
log=$work/scan.log
poppy sim --timescale 1ns/1ps -nospecify --threads "$threads" --top scan_tb \
    tests/scan_tb.sv "$netlist" "$cells" tb/models/fakeram_256x64.v tb/models/fakeram7_64x256.v \
    +scan_flops="$scan_flops" > "$log" 2>&1
status=$?
cat "$log"

# Read the results
declare -A length=()
broken=0
total=-1
verdict=
while IFS= read -r line; do
    case "$line" in
    "scan: chain "*" broken, "*) broken=$((broken + 1)) ;;
    "scan: chain "*" length "*" outside "*) ;;
    "scan: chain "*" length "*)
        read -r chain value <<< "$(sed -nE 's/^scan: chain ([0-9]+) length ([0-9]+) (true|inverted)$/\1 \2/p' <<< "$line")"
        [ -n "${value:-}" ] || fail "cannot parse: $line"
        [ -z "${length[$chain]:-}" ] || fail "chain $chain reported twice"
        length[$chain]=$value
        ;;
    "scan: total "*)
        total=$(sed -nE 's/^scan: total ([0-9]+) of [0-9]+ scan flops$/\1/p' <<< "$line")
        [ -n "$total" ] || fail "cannot parse: $line"
        ;;
    "scan: PASS") verdict=pass ;;
    "scan: FAIL"*) verdict=fail ;;
    "scan: "*" scan flops, "* | "scan: shifting "* | "scan: chains hold "* | "scan: no scan flop count"*) ;;
    "scan: "*) fail "cannot parse: $line" ;;
    esac
done < "$log"

sum=0
for chain in "${!length[@]}"; do
    sum=$((sum + length[$chain]))
done
[ "$status" -eq 0 ] || fail "the simulation ended with status $status, broken chains: $broken"
[ "$verdict" = pass ] || fail "the testbench gave no PASS, broken chains: $broken"
[ "${#length[@]}" -eq 16 ] || fail "${#length[@]} chain lengths reported, 16 expected"
[ "$sum" -eq "$total" ] && [ "$total" -eq "$scan_flops" ] \
    || fail "chain lengths add up to $sum, total $total, scan flops $scan_flops"
echo "sim_scan: PASS, 16 chains, $total scan flops"
