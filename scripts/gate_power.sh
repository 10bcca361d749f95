#!/usr/bin/env bash
# Idle-to-full power check

check=power
source "$(dirname "$0")/gate_common.sh"
need_commands GATE_SIMULATE GATE_ACTIVITY GATE_ACTIVITY_SCOPE GATE_ACTIVITY_FROM GATE_TIMER
netlist=${1:-}
[ -n "$netlist" ] || fail "usage: $0 NETLIST [LAYOUT [PARASITICS]]"
layout=${2:-${netlist%.v}.def}
[ -s "$layout" ] || fail "layout $layout is missing or empty"
parasitics=${3:-${layout%.def}.spef}
[ -s "$parasitics" ] || fail "extracted routes $parasitics are missing or empty"
limit=${POWER_LIMIT:-0.15}
work=${GATE_WORK:-build/gate}/power
mkdir -p "$work"
rm -f "$work"/*.log "$work"/*.saif "$work"/*.def "$work"/*.spef

prepare_netlist "$netlist"
cp "$layout" "$work/layout.def"
cp "$parasitics" "$work/layout.spef"
write_bench_list "$work/netlist.v" "$work/files.f"

# Simulate each run for its window of activity
window_activity workload "$work/full.saif"
window_activity idle "$work/idle.saif"

# Report the power of both runs at each corner that the integration guide publishes
# POWER_CORNERS names them, typical (TT) and slow (SS) unless set; every corner must pass.
corners=${POWER_CORNERS:-TT SS}
for corner in $corners; do
    echo "power: annotating $layout at $corner"
    timer_log=$work/timer_$corner.log
    status=0
    LAYOUT=$work/layout.def PARASITICS=$work/layout.spef WORK_DIR=$work ACTIVITY_SCOPE=ptw_gate_tb/bench/dut POWER_LIMIT=$limit COVERAGE_LIMIT=0.95 \
        FULL_ACTIVITY=$work/full.saif IDLE_ACTIVITY=$work/idle.saif POWER_CORNER=$corner \
        $GATE_TIMER -log "$timer_log" scripts/gate_power.tcl > /dev/null || status=$?
    grep -E '^(power:|FIGURE)' "$timer_log" || true
    [ "$status" -eq 0 ] || fail "at $corner, see $timer_log"
    grep -q '^power: PASS$' "$timer_log" || fail "the timer gave no verdict at $corner (see $timer_log)"
done
