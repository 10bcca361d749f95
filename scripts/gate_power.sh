#!/usr/bin/env bash
# Idle-to-full power check

check=power
source "$(dirname "$0")/gate_common.sh"
need_commands GATE_SIMULATE GATE_ACTIVITY GATE_ACTIVITY_SCOPE GATE_ACTIVITY_FROM GATE_TIMER
netlist=${1:-}
[ -n "$netlist" ] || fail "usage: $0 NETLIST [LAYOUT]"
layout=${2:-${netlist%.v}.def}
[ -s "$layout" ] || fail "layout $layout is missing or empty"
limit=${POWER_LIMIT:-0.15}
work=${GATE_WORK:-build/gate}/power
mkdir -p "$work"
rm -f "$work"/*.log "$work"/*.saif "$work"/*.def

prepare_netlist "$netlist"
cp "$layout" "$work/layout.def"
write_bench_list "$work/netlist.v" "$work/files.f"

# Give a figure that a run printed
figure() {
    sed -n "s/^FIGURE $1 \([0-9.]*\)\$/\1/p" "$2" | tail -1
}

# Simulate each run twice, first for its window, then for the activity in it
# Full load is the workload run from its first output pixel to its last, idle the idle run's window.
for run in workload idle; do
    echo "power: $run run, finding the window"
    log=$work/$run.log
    status=0
    $GATE_SIMULATE -f "$work/files.f" --top ptw_gate_tb +test=$run > "$log" 2>&1 || status=$?
    grep -E '^(summary|FIGURE)' "$log" || true
    grep -q '^summary:' "$log" || fail "$run did not reach its end (status $status, see $log)"
    if [ "$run" = workload ]; then
        from=$(figure stream_from_ns "$log")
        to=$(figure stream_to_ns "$log")
        grep -qE '^summary: .* [1-9][0-9]* checked, 0 wrong' "$log" || fail "the workload run gives wrong pixels (see $log)"
        saif=$work/full.saif
    else
        from=$(figure idle_from_ns "$log")
        to=$(figure idle_to_ns "$log")
        saif=$work/idle.saif
    fi
    [ -n "$from" ] && [ -n "$to" ] || fail "$run printed no window (see $log)"

    echo "power: $run run, activity from $from ns to $to ns"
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
done

# Report the power of both runs at the typical corner
echo "power: annotating $layout"
status=0
LAYOUT=$work/layout.def WORK_DIR=$work ACTIVITY_SCOPE=ptw_gate_tb/bench/dut POWER_LIMIT=$limit COVERAGE_LIMIT=0.95 \
    FULL_ACTIVITY=$work/full.saif IDLE_ACTIVITY=$work/idle.saif \
    $GATE_TIMER -log "$work/timer.log" scripts/gate_power.tcl > /dev/null || status=$?
grep -E '^(power:|FIGURE)' "$work/timer.log" || true
[ "$status" -eq 0 ] || fail "see $work/timer.log"
grep -q '^power: PASS$' "$work/timer.log" || fail "the timer gave no verdict (see $work/timer.log)"
