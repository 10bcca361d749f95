#!/usr/bin/env bash
# Power split

check=split
source "$(dirname "$0")/gate_common.sh"
need_commands GATE_TIMER
netlist=${1:-}
[ -n "$netlist" ] || fail "usage: $0 NETLIST"
[ -s "$netlist" ] || fail "netlist $netlist is missing or empty"
power_work=${GATE_WORK:-build/gate}/power
work=${GATE_WORK:-build/gate}/split

# Take the layout and activity of the last power run, which must be of the same netlist
for file in netlist_source.v layout.def layout.spef full.saif idle.saif full_pins.saif idle_pins.saif; do
    [ -s "$power_work/$file" ] || fail "$power_work/$file is missing, so run make gate-power first"
done
cmp -s "$netlist" "$power_work/netlist_source.v" || fail "the last power run was of another netlist, so run make gate-power first"
rm -rf "$work"
mkdir -p "$work"

# Split both runs at each corner, side by side
corners=${POWER_CORNERS:-TT SS}
pids=()
for corner in $corners; do
    for run in full idle; do
        mkdir -p "$work/$run-$corner"
        cp "$power_work/${run}_pins.saif" "$work/$run-$corner/"
        LAYOUT=$power_work/layout.def PARASITICS=$power_work/layout.spef WORK_DIR=$work/$run-$corner ACTIVITY_SCOPE=ptw_gate_tb/bench/dut \
            FULL_ACTIVITY=$power_work/full.saif IDLE_ACTIVITY=$power_work/idle.saif POWER_CORNER=$corner \
            SPLIT_RUN=$run SPLIT_REPORT=$work/split_${run}_$corner.rpt \
            $GATE_TIMER -log "$work/timer_${run}_$corner.log" scripts/power_split.tcl > /dev/null &
        pids+=($!)
    done
done
failed=0
for pid in "${pids[@]}"; do
    wait "$pid" || failed=1
done
[ "$failed" -eq 0 ] || fail "a timer run failed (see $work/timer_*.log)"
for corner in $corners; do
    for run in full idle; do
        report=$work/split_${run}_$corner.rpt
        grep -q 'registers in all' "$report" 2>/dev/null || fail "the $run run at $corner wrote no whole report"
        echo "split: $report"
        sed -n '1,/^$/p' "$report" | head -1
    done
done
echo "split: PASS"
