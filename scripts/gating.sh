#!/usr/bin/env bash
# Unit clock gates on the RTL

set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "gating: FAIL $*"
    exit 1
}

[ -n "${RTL_SIMULATE:-}" ] || fail "RTL_SIMULATE is not set, so run the check through make (make gating)"
rtl=${1:-rtl}
[ -f "$rtl/ptw.sv" ] || fail "no ptw.sv in $rtl"
work=${GATING_WORK:-build/gating}
design=${DESIGN_FILE:-design.json}
mkdir -p "$work"
rm -f "$work"/*.log

# List the RTL from the given folder, the SRAM models and both benches
# The gate bench reaches inside the design, which the top-level bench may not do, because sign-off also runs
# that bench on netlists and on a copy without internal names.
{
    python3 -c 'import json, sys; print("\n".join(name.replace("rtl/", sys.argv[1] + "/", 1) for name in json.load(open(sys.argv[2]))["files"]))' "$rtl" "$design"
    ls rtl/macros/*.sv
    python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design"
    echo tb/ptw_gating_tb.sv
} > "$work/files.f"
echo "gating: RTL from $rtl, design file $design"

# Run the directed cases that close and open the gates
# idle keeps them closed from the reset on, frame_edges drains and resets the block while disabled, and
# core_reset resets it in mid-frame.
failed=
for run in idle frame_edges core_reset; do
    echo "gating: $run run"
    log=$work/$run.log
    status=0
    $RTL_SIMULATE -f "$work/files.f" --top ptw_gating_tb +test=$run > "$log" 2>&1 || status=$?
    echo "gating: gates closed $(grep -c 'unit clock gates closed' "$log" || true) times and opened $(grep -c 'unit clock gates open' "$log" || true) times"
    grep -m 3 '^ERROR' "$log" || true
    if [ "$status" -ne 0 ] || ! grep -q '^BENCH PASS$' "$log"; then
        echo "gating: $run failed (status $status, see $log)"
        failed="$failed $run"
    fi
done

[ -z "$failed" ] || fail "a unit clock gate or gate_open broke the specification's rule, or a run did not finish:$failed"
echo "gating: PASS, every gated clock edge and gate_open as specified"
