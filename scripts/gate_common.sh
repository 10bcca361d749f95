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
        python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "${DESIGN_FILE:-design.json}"
        ls rtl/macros/*.sv
        echo "$netlist"
        echo tests/cases/ptw_gate_tb.sv
    } > "$list"
}

# Give a figure that a run printed
figure() {
    sed -n "s/^FIGURE $1 \([0-9.]*\)\$/\1/p" "$2" | tail -1
}

# Simulate a run twice, first for its window, then for the activity in it: window_activity RUN SAIF
# The workload's window runs from its first output pixel to its last, the idle run's is its own.
window_activity() {
    local run=$1
    local saif=$2
    local log=$work/$run.log
    local status=0
    local from to ticks duration
    echo "$check: $run run, finding the window"
    $GATE_SIMULATE -f "$work/files.f" --top ptw_gate_tb +test=$run > "$log" 2>&1 || status=$?
    grep -E '^(summary|FIGURE)' "$log" || true
    grep -q '^summary:' "$log" || fail "$run did not reach its end (status $status, see $log)"
    if [ "$run" = workload ]; then
        from=$(figure stream_from_ns "$log")
        to=$(figure stream_to_ns "$log")
        grep -qE '^summary: .* [1-9][0-9]* checked, 0 wrong' "$log" || fail "the workload run gives wrong pixels (see $log)"
    else
        from=$(figure idle_from_ns "$log")
        to=$(figure idle_to_ns "$log")
    fi
    [ -n "$from" ] && [ -n "$to" ] || fail "$run printed no window (see $log)"

    echo "$check: $run run, activity from $from ns to $to ns"
    ticks=$(awk -v time="$from" 'BEGIN { printf "%.0f", time * 1000 }')
    status=0
    $GATE_SIMULATE -f "$work/files.f" --top ptw_gate_tb +test=$run +stop_ns=$to \
        $GATE_ACTIVITY "$saif" $GATE_ACTIVITY_SCOPE ptw_gate_tb.bench.dut $GATE_ACTIVITY_FROM "$ticks" \
        > "$work/${run}_activity.log" 2>&1 || status=$?
    grep '^gate: run stopped' "$work/${run}_activity.log" || fail "$run with activity did not stop at $to ns (see $work/${run}_activity.log)"
    [ -s "$saif" ] || fail "$run wrote no activity"

    # Check that the activity spans the window
    duration=$(sed -n 's/^(DURATION \([0-9]*\))$/\1/p' "$saif")
    awk -v duration="${duration:-0}" -v from="$from" -v to="$to" \
        'BEGIN { exit !(duration > 0 && (duration / 1000.0 - (to - from)) ^ 2 < 1.0) }' \
        || fail "$run activity lasts ${duration:-no} ps, not the $from to $to ns window"
}
