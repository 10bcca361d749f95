#!/usr/bin/env bash
# Load fractions

check="load fraction"
source "$(dirname "$0")/gate_common.sh"
need_commands GATE_SIMULATE GATE_ACTIVITY GATE_ACTIVITY_SCOPE GATE_ACTIVITY_FROM
netlist=${1:-}
[ -n "$netlist" ] || fail "usage: $0 NETLIST"
work=${GATE_WORK:-build/gate}/load
mkdir -p "$work"
rm -f "$work"/*.log "$work"/*.saif

prepare_netlist "$netlist"
write_bench_list "$work/netlist.v" "$work/files.f"
window_activity workload "$work/full.saif"
python3 scripts/load_fraction.py "$work/netlist_source.v" "$work/full.saif" ptw_gate_tb/bench/dut "$work/load_fraction.rpt"
echo "load fraction: report $work/load_fraction.rpt"
