# Gate-level check steps

set -euo pipefail
project_dir=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
cd "$project_dir"

fail() {
    echo "$check: FAIL $*"
    exit 1
}

# Check that make has set the tool commands
need_commands() {
    for name in "$@"; do
        [ -n "${!name:-}" ] || fail "$name is not set, so run the check through make (make gate-$check)"
    done
}

# Copy the netlist, as it is and for simulation
# The layout can be rebuilt while a check runs, so every step reads the copies. The kit has simulation
# models for RVT cells alone. LVT and SLVT cells have the same functions, so the simulation copy names
# them as RVT.
prepare_netlist() {
    local netlist=$1
    [ -s "$netlist" ] || fail "netlist $netlist is missing or empty"
    grep -q '^module ptw\b' "$netlist" || fail "netlist $netlist holds no module ptw"
    echo "$check: netlist $netlist ($(date -r "$netlist" '+%Y-%m-%d %H:%M'))"
    cp "$netlist" "$work/netlist_source.v"
    sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$work/netlist_source.v" > "$work/netlist.v"
}

# List the SRAM models and the bench for a netlist run
write_bench_list() {
    local netlist=$1
    local list=$2
    {
        echo rtl/ptw_pkg.sv
        python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))'
        ls rtl/macros/*.sv
        echo "$netlist"
        echo tests/cases/ptw_gate_tb.sv
    } > "$list"
}
