#!/usr/bin/env bash
# Scan shift check

check=scan
source "$(dirname "$0")/gate_common.sh"
need_commands GATE_SIMULATE GATE_TIMER
netlist=${1:-}
[ -n "$netlist" ] || fail "usage: $0 NETLIST"
work=${GATE_WORK:-build/gate}/scan
mkdir -p "$work"
rm -f "$work"/chains.txt "$work"/trace.log "$work"/shift.log

prepare_netlist "$netlist"

# Trace the chains in the netlist
echo "scan: tracing the chains"
status=0
NETLIST=$work/netlist_source.v CHAINS=$work/chains.txt $GATE_TIMER -log "$work/trace.log" scripts/gate_scan_chains.tcl > /dev/null || status=$?
grep '^scan:' "$work/trace.log" || true
[ "$status" -eq 0 ] || fail "the chains do not trace (see $work/trace.log)"
chains=$(grep -c . "$work/chains.txt" || true)
[ "$chains" -eq 16 ] || fail "$chains chains traced, 16 needed"
lengths=$(awk '{printf "%s%d", (NR > 1 ? "," : ""), $2}' "$work/chains.txt")
inverted=$(awk '{printf "%d", $4}' "$work/chains.txt")

# Shift through every chain
echo "scan: simulating the shift"
status=0
$GATE_SIMULATE rtl/macros/*.sv "$work/netlist.v" tests/cases/scan_shift_tb.sv --top scan_shift_tb \
    +chain_lengths=$lengths +chain_inverted=$inverted > "$work/shift.log" 2>&1 || status=$?
grep -E '^(scan:|SCAN)' "$work/shift.log" || true
[ "$status" -eq 0 ] || fail "the simulation ended with status $status (see $work/shift.log)"
grep -q '^SCAN PASS$' "$work/shift.log" || fail "the shift does not match (see $work/shift.log)"
echo "scan: PASS, $(awk 'NR == 1 || $2 < shortest { shortest = $2 } $2 > longest { longest = $2 } END { printf "16 chains of %d to %d flops", shortest, longest }' "$work/chains.txt") shift"
