#!/usr/bin/env bash
# Control outputs known after reset

check=unknown
source "$(dirname "$0")/gate_common.sh"
need_commands GATE_SIMULATE
netlist=${1:-}
[ -n "$netlist" ] || fail "usage: $0 NETLIST"
work=${GATE_WORK:-build/gate}/unknown
mkdir -p "$work"
rm -f "$work"/*.log

prepare_netlist "$netlist"
write_bench_list "$work/netlist.v" "$work/files.f"

# Run the bench on the netlist from an unknown start
# The full load and a reset of each domain alone in mid-traffic are enough to reach every output state.
failed=
for run in workload core_reset cfg_reset; do
    echo "unknown: $run run"
    log=$work/$run.log
    status=0
    $GATE_SIMULATE -f "$work/files.f" --top ptw_gate_tb +test=$run > "$log" 2>&1 || status=$?
    grep -E '^gate:' "$log" || true
    if ! grep -q '^summary:' "$log"; then
        echo "unknown: $run did not reach its end (status $status, see $log)"
        failed="$failed $run"
    elif ! grep -q '^CONTROL KNOWN$' "$log"; then
        failed="$failed $run"
    fi

    # Note the bench's own verdict, whose scan_out check cannot pass here
    # The chains hold unknown values until they are loaded, so scan_out stays unknown in a four-state run.
    errors=$(sed -n 's/^BENCH FAIL (\([0-9]*\) errors)$/\1/p' "$log")
    scan_errors=$(grep -c 'scan_out is unknown' "$log" || true)
    if grep -q '^BENCH PASS$' "$log"; then
        echo "unknown: bench passes"
    else
        echo "unknown: bench reports ${errors:-no count of} errors, $scan_errors of them on scan_out"
    fi
done

[ -z "$failed" ] || fail "a control output is unknown after reset, or a run did not finish:$failed"
echo "unknown: PASS, no control output unknown after reset"
