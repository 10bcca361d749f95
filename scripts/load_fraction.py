#!/usr/bin/env python3
# Load fractions of the registers

# A gate's enable is high in the cycles in which its registers load, so the share of time at 1 on the
# enable net is their load fraction. The unit clock gates of the RTL gate whole units, not enables.
USAGE = "usage: load_fraction.py NETLIST ACTIVITY SCOPE REPORT"

import re
import sys
from collections import defaultdict

from cell_names import register_name


def fail(message):
    print(f"load fraction: FAIL {message}")
    sys.exit(1)


def read_netlist(path):
    """Give each clock gate's enable and gated clock nets, and each register's clock net."""
    gates = {}
    clocks = {}
    text = open(path).read()
    cell = re.compile(r"^\s*(\S+_ASAP7_75t_\w+)\s+(\S+)\s*\((.*?)\);", re.M | re.S)
    pin = re.compile(r"\.(\w+)\(([^()]*)\)")
    for master, instance, body in cell.findall(text):
        pins = {name: net.strip() for name, net in pin.findall(body)}
        if master.startswith("ICG"):
            # The unit gates of the RTL gate whole units, not register enables
            if "u_gate" not in instance:
                gates[instance] = (pins.get("ENA"), pins.get("GCLK"))
        elif re.match(r"(DFF|SDF|DHL|DLL)", master) and "CLK" in pins:
            clocks[instance] = pins["CLK"]
    if not gates or not clocks:
        fail(f"{path} holds {len(gates)} clock gates and {len(clocks)} registers")
    return gates, clocks


def read_activity(path, scope):
    """Give the share of time at 1 of every net in the scope."""
    shares = {}
    duration = None
    stack = []
    in_net = False
    record = re.compile(r"^\((\S+)\s+\(T0\s+(\d+)\)\s+\(T1\s+(\d+)\)")
    for line in open(path):
        line = line.strip()
        found = re.match(r"^\(DURATION\s+(\d+)\)", line)
        if found:
            duration = int(found.group(1))
            continue
        found = re.match(r"^\(INSTANCE\s+(\S+)", line)
        if found:
            stack.append(found.group(1).replace("\\", ""))
            continue
        if line == "(NET":
            in_net = True
            continue
        if line == ")":
            if in_net:
                in_net = False
            elif stack:
                stack.pop()
            continue
        if in_net and "/".join(stack) == scope:
            found = record.match(line)
            if found:
                t0, t1 = int(found.group(2)), int(found.group(3))
                shares[found.group(1).replace("\\", "")] = t1 / max(1, t0 + t1)
    if not duration or not shares:
        fail(f"no activity of {scope} in {path}")
    return shares


def main():
    if len(sys.argv) != 5:
        fail(USAGE)
    netlist, activity, scope, report = sys.argv[1:]
    gates, clocks = read_netlist(netlist)
    shares = read_activity(activity, scope)

    # Each gated register takes its gate's enable share
    by_clock = defaultdict(list)
    for instance, net in clocks.items():
        by_clock[net.replace("\\", "")].append(instance)
    groups = defaultdict(lambda: {"bits": 0, "gated": 0, "load": 0.0, "gates": set()})
    for instance in clocks:
        groups[register_name(instance)]["bits"] += 1
    missing = 0
    for gate, (enable, gated_clock) in gates.items():
        if enable is None or gated_clock is None:
            continue
        registers = by_clock.get(gated_clock.replace("\\", ""), [])
        if not registers:
            continue
        share = shares.get(enable.replace("\\", ""))
        if share is None:
            missing += 1
            continue
        for instance in registers:
            group = groups[register_name(instance)]
            group["gated"] += 1
            group["load"] += share
            group["gates"].add(gate)
    if missing:
        fail(f"{missing} gate enables have no activity")

    rows = sorted(groups.items(), key=lambda item: (-item[1]["gated"], item[0]))
    with open(report, "w") as out:
        def line(text):
            out.write(text + "\n")
            print(f"load fraction: {text}")
        line(f"{len(gates)} clock gates, {sum(g['gated'] for g in groups.values())} of "
             f"{sum(g['bits'] for g in groups.values())} register bits behind them")
        line(f"{'register':56s} {'bits':>5s} {'gated':>5s} {'gates':>5s} {'loads':>7s}")
        for name, group in rows:
            if group["gated"] == 0:
                continue
            line(f"{name:56s} {group['bits']:5d} {group['gated']:5d} {len(group['gates']):5d} "
                 f"{100.0 * group['load'] / group['gated']:6.2f}%")
        ungated = [(name, group["bits"]) for name, group in rows if group["gated"] == 0]
        line(f"{len(ungated)} registers with no gate, {sum(bits for _, bits in ungated)} bits")


if __name__ == "__main__":
    main()
