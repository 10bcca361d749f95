# Cell names of the flow

import os
import re


def read_patterns():
    patterns = {}
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "cell_names.txt")
    with open(path) as lines:
        for line in lines:
            found = re.match(r"^(\w+)\s+(\S+)$", line.strip())
            if found:
                patterns.setdefault(found.group(1), []).append(re.compile(found.group(2)))
    for kind in ("hold", "repair", "port", "register"):
        if kind not in patterns:
            raise SystemExit(f"{path} gives no {kind} pattern")
    return patterns


PATTERNS = read_patterns()


def is_kind(kind, name):
    return any(pattern.search(name) for pattern in PATTERNS[kind])


def register_name(instance):
    name = instance.lstrip("\\")
    for mark in PATTERNS["register"]:
        name = mark.sub("", name)
    return name
