#!/usr/bin/env python3
# Map of the units' registers in a layout

import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: unit_map.py LAYOUT.def MAP.ppm LABELS.txt")
layout, picture, labels = sys.argv[1:]

# Units by instance prefix, with their colours
# Only registers keep their unit's name in the flat netlist, so they stand for their unit's logic.
units = [
    ("g_refine[0].", "iteration0", (220, 0, 0)),
    ("g_refine[1].", "iteration1", (0, 150, 0)),
    ("g_refine[2].", "iteration2", (0, 0, 230)),
    ("u_eval.", "evaluator", (190, 150, 0)),
    ("u_setup.", "setup", (0, 160, 160)),
    ("u_depth_loader.", "depth_loader", (160, 0, 160)),
    ("u_frame.", "frame", (40, 40, 40)),
    ("u_regs.", "registers", (120, 70, 20)),
    ("u_cache.u_tags.", "tags", (130, 130, 130)),
    ("u_cache.u_axi_read.", "read_master", (255, 130, 0)),
    ("u_cache.u_filter.", "filter", (230, 0, 230)),
]
macro_sizes = {"fakeram_256x64": (16.72, 42.0), "fakeram7_256x256": (33.25, 84.0), "fakeregfile_128x64": (8.36, 33.6)}

# Read the die and the placed components
text = open(layout).read()
die = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text)
if not die or "\nCOMPONENTS" not in text:
    sys.exit(f"unit map: no die area or components in {layout}")
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
placed = re.findall(r"^\s*- (\S+) (\S+) \+ (?:SOURCE \S+ \+ )?(?:PLACED|FIXED|FIRM) \( (\d+) (\d+) \)", components, re.M)
if not placed:
    sys.exit(f"unit map: no placed component in {layout}")

# Paint four pixels a micron: macros as boxes, each register as a dot of its unit's colour
scale = 4
width = int(die.group(1)) * scale // 1000 + 1
height = int(die.group(2)) * scale // 1000 + 1
pixels = bytearray([255] * (width * height * 3))

def paint(x, y, colour):
    if 0 <= x < width and 0 <= y < height:
        at = ((height - 1 - y) * width + x) * 3
        pixels[at:at + 3] = bytes(colour)

centres = {}
for name, master, x, y in placed:
    name = name.replace("\\", "")
    x = int(x) * scale // 1000
    y = int(y) * scale // 1000
    if master in macro_sizes:
        box_width, box_height = macro_sizes[master]
        for px in range(x, x + int(box_width * scale)):
            for py in range(y, y + int(box_height * scale)):
                paint(px, py, (200, 200, 255))
        continue
    for prefix, label, colour in units:
        if name.startswith(prefix):
            for dx in (0, 1):
                for dy in (0, 1):
                    paint(x + dx, y + dy, colour)
            centre = centres.setdefault(label, [0, 0, 0])
            centre[0] += x
            centre[1] += y
            centre[2] += 1
            break

# Write the picture and each unit's label place, at the centre of its registers
with open(picture, "wb") as out:
    out.write(b"P6 %d %d 255\n" % (width, height))
    out.write(pixels)
with open(labels, "w") as out:
    for prefix, label, colour in units:
        if label in centres:
            x, y, count = centres[label]
            out.write(f"{x // count} {height - 1 - y // count} {label}\n")
            print(f"unit map: {label}, {count} registers, centre at ({x / count / scale:.1f}, {y / count / scale:.1f}) um")
