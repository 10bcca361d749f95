#!/usr/bin/env python3
# Repair buffers by stage and cause

# A cell counts for the first stage whose DEF holds it. A hold buffer takes the cause of the pins that
# it leads to through other hold buffers: an SRAM input, a scan input (SI), or any other pin or port.
USAGE = "usage: repair_count.py BUILD_FOLDER [REPORT]"

import re
import sys
from collections import Counter, defaultdict

from cell_names import is_kind

STAGES = [("placement", "4_place.def"), ("clock tree", "5_cts.def"), ("routing", "6_route.def"),
          ("ECO", "6_eco.def")]


def fail(message):
    print(f"repair count: FAIL {message}")
    sys.exit(1)


def read_def(path):
    """Give the masters of the components, and the pins of each net."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail(f"{path} has no COMPONENTS section")
    for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M):
        components[name.replace("\\", "")] = master
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        fail(f"{path} has no NETS section")
    for block in section.group(1).split(";"):
        found = re.match(r"\s*-\s+(\S+)(.*)", block, re.S)
        if not found:
            continue
        body = found.group(2).split("+ ROUTED")[0].split("+ USE")[0]
        pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)]
        nets[found.group(1)] = pins
    return components, nets


def causes(components, nets):
    """Give each hold buffer the cause of the pins that it leads to."""
    inputs = defaultdict(list)
    for net, pins in nets.items():
        for inst, pin in pins:
            if pin not in ("Y", "GCLK", "QN", "Q"):
                inputs[net].append((inst, pin))
    net_of_output = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if pin == "Y":
                net_of_output[inst] = net
    result = {}

    def reach(inst, seen):
        kinds = set()
        net = net_of_output.get(inst)
        for sink, pin in inputs.get(net, []):
            if sink == "PIN":
                kinds.add("functional hold")
            elif is_kind("hold", sink) and sink not in seen:
                seen.add(sink)
                kinds |= reach(sink, seen)
            elif components.get(sink, "").startswith("fake"):
                kinds.add("SRAM input hold")
            elif pin == "SI":
                kinds.add("scan shift hold")
            else:
                kinds.add("functional hold")
        return kinds

    for inst in components:
        if is_kind("hold", inst):
            kinds = reach(inst, {inst})
            for kind in ("SRAM input hold", "scan shift hold", "functional hold"):
                if kind in kinds:
                    result[inst] = kind
                    break
            else:
                result[inst] = "hold, no sink"
    return result


def main():
    if len(sys.argv) not in (2, 3):
        fail(USAGE)
    folder = sys.argv[1]
    first_stage = {}
    final_components = final_nets = None
    for stage, name in STAGES:
        components, nets = read_def(f"{folder}/{name}")
        for inst in components:
            first_stage.setdefault(inst, stage)
        final_components, final_nets = components, nets
    hold_cause = causes(final_components, final_nets)
    table = Counter()
    for inst in final_components:
        if inst in hold_cause:
            cause = hold_cause[inst]
        elif is_kind("repair", inst):
            cause = "setup and electrical repair"
        else:
            continue
        table[(cause, first_stage[inst])] += 1
    kinds = ["SRAM input hold", "scan shift hold", "functional hold", "hold, no sink",
             "setup and electrical repair"]
    stages = [stage for stage, _ in STAGES]
    lines = [f"repair buffers in the ECO stage's layout of {folder}, by cause and by the stage that added them",
             f"{'cause':30s}" + "".join(f"{stage:>12s}" for stage in stages) + f"{'all':>8s}"]
    for kind in kinds:
        counts = [table[(kind, stage)] for stage in stages]
        lines.append(f"{kind:30s}" + "".join(f"{count:12d}" for count in counts) + f"{sum(counts):8d}")
    totals = [sum(table[(kind, stage)] for kind in kinds) for stage in stages]
    lines.append(f"{'all':30s}" + "".join(f"{count:12d}" for count in totals) + f"{sum(totals):8d}")
    text = "\n".join(lines)
    print(text)
    if len(sys.argv) == 3:
        with open(sys.argv[2], "w") as out:
            out.write(text + "\n")


if __name__ == "__main__":
    main()
