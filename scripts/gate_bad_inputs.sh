#!/usr/bin/env bash
# Bad inputs for the gate-level checks

check=bad
source "$(dirname "$0")/gate_common.sh"
need_commands GATE_SIMULATE GATE_TIMER
netlist=${1:-}
[ -n "$netlist" ] || fail "usage: $0 NETLIST"
[ -s "$netlist" ] || fail "netlist $netlist is missing or empty"
work=${GATE_WORK:-build/gate}/bad
mkdir -p "$work"

# Make the faulty copies
# Each copy changes one connection: a scan input cut from its chain, a scan flop whose scan enable is
# tied low, and px_valid left undriven.
perl -pe 'if (/\.SI\(/ && ++$count == 5000) { s/\.SI\([^)]*\)/.SI(1\x27b0)/ }' "$netlist" > "$work/broken_chain.v"
perl -pe '$cell = $1 if /^\s*(\w+)\s+\S+\s+\(/; if ($cell =~ /^SDFH/ && /\.SE\(/ && ++$count == 5000) { s/\.SE\([^)]*\)/.SE(1\x27b0)/ }' \
    "$netlist" > "$work/flop_out_of_shift.v"
perl -pe 's/\.Y\(px_valid\)/.Y()/' "$netlist" > "$work/floating_valid.v"
for copy in broken_chain flop_out_of_shift floating_valid; do
    if cmp -s "$netlist" "$work/$copy.v"; then
        fail "$copy.v is the same as the netlist"
    fi
done

# Run each check on its fault, which it must report
failed=
expect_failure() {
    local name=$1
    shift
    echo "bad: $name"
    if GATE_WORK=$work/$name "$@" > "$work/$name.log" 2>&1; then
        echo "bad: $name was not caught"
        failed="$failed $name"
    else
        grep -E ': FAIL|SCAN FAIL|CONTROL UNKNOWN' "$work/$name.log" | head -5
        echo "bad: $name caught"
    fi
}
expect_failure broken_chain scripts/gate_scan.sh "$work/broken_chain.v"
expect_failure flop_out_of_shift scripts/gate_scan.sh "$work/flop_out_of_shift.v"
expect_failure floating_valid scripts/gate_unknown.sh "$work/floating_valid.v"
expect_failure missing_layout scripts/gate_power.sh "$work/floating_valid.v"

# Give the power check a layout without its extracted routes
expect_failure missing_routes scripts/gate_power.sh "$netlist" "${netlist%.v}.def" "$work/missing_routes.spef"

[ -z "$failed" ] || fail "bad inputs that passed:$failed"
echo "bad: PASS, every bad input was caught"
