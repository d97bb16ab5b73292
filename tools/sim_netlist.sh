# Netlist set-up for Poppy

# Write the cell models and a netlist copy into a work folder
# Sourced by the simulation scripts, which give fail(). Sets netlist_files and divider_model.
# Usage: prepare_netlist NETLIST WORK_DIR DIVIDER_DELAY_NS
prepare_netlist() {
    local design=$1
    local work=$2
    local divider_delay=$3
    local flow_home=${FLOW_HOME:-/opt/orfs/flow}
    local kit_models=$flow_home/platforms/asap7/verilog/stdcell
    local divider=${DIVIDER_INSTANCE:-u_clocks/div_q}

    [ -f "$design" ] || fail "netlist $design not found"
    grep -q '^module ccf\b' "$design" || fail "$design holds no module ccf"
    [ -d "$kit_models" ] || fail "kit cell models not found in $kit_models"
    grep -qE '^0\.[0-9]+$' <<< "$divider_delay" || fail "divider delay $divider_delay is not a figure in ns below 1"

    # Copy the kit's cell models for every Vt
    # The kit ships models for RVT alone, so each module is repeated with the LVT
    # and SLVT suffixes. Flop outputs get 50 ps of delay so that flops on deeper
    # branches of the unannotated clock tree never see the new value of their
    # input in the same time step.
    local cells=$work/asap7_cells.v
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

    # Give the cfg_clk divider flop its own output delay
    # With equal flop delays cfg_clk would rise in the same time step as the
    # core_clk flop outputs that feed the register side, a race that the layout
    # settles by meeting hold. The divider output at 20 ps puts every cfg_clk
    # edge after the core_clk captures and before any new core_clk data.
    local pattern="^\s*[A-Za-z0-9_]+\s+\\\\$divider\S*\s"
    local divider_lines
    divider_lines=$(grep -cE "$pattern" "$design")
    [ "$divider_lines" -eq 1 ] || fail "$divider_lines instances match the divider flop $divider"
    local divider_cell
    divider_cell=$(grep -E "$pattern" "$design" | awk '{print $1}')
    grep -q "^module $divider_cell " "$cells" || fail "no model of the divider cell $divider_cell"
    awk -v cell="$divider_cell" '
    $0 ~ "^module " cell " " { inside = 1; sub("module " cell " ", "module " cell "_divider ") }
    inside { print }
    inside && /^endmodule/ { inside = 0 }' "$cells" \
        | sed "s/buf #0.05 (Q/buf #$divider_delay (Q/" > "$work/divider_cell.v"
    grep -q "buf #$divider_delay (Q" "$work/divider_cell.v" || fail "cannot write the divider cell model"
    sed -E "s/^(\s*)$divider_cell(\s+\\\\$(sed 's/[/.]/\\&/g' <<< "$divider"))/\1${divider_cell}_divider\2/" \
        "$design" > "$work/netlist.v" || fail "cannot copy the netlist"
    [ "$(grep -c "${divider_cell}_divider " "$work/netlist.v")" -eq 1 ] || fail "divider flop not retyped in the netlist copy"

    divider_model="$divider_cell $(awk -v d="$divider_delay" 'BEGIN { printf "%g", d * 1000 }') ps"
    netlist_files=("$work/netlist.v" "$cells" "$work/divider_cell.v")
}
