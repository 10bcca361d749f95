# GDS merge

import glob
import os
import re
import sys
import xml.etree.ElementTree as tree

import pya

# Settings from the command line
design_def = os.path.abspath(design_def)
output_gds = os.path.abspath(output_gds)
work_dir = os.path.abspath(work_dir)
cell_gds = sorted(set(sum((glob.glob(pattern) for pattern in cell_gds.split()), [])))
allowed_empty = re.compile(allow_empty) if allow_empty else None


# Read the masters that the DEF places
def placed_masters(path):
    masters = set()
    inside = False
    with open(path) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("-"):
                masters.add(line.split()[2])
    return masters


masters = placed_masters(design_def)
print(f"gds: {design_def} places {len(masters)} masters")

# Gather the LEF files, each macro from a file of its own name
lef_files = [technology_lef] + sorted(glob.glob(cell_lefs))
for master in sorted(masters):
    own = os.path.join(os.path.dirname(technology_lef), master + ".lef")
    if os.path.isfile(own):
        lef_files.append(own)
print(f"gds: {len(lef_files)} LEF files")

# Write a run-time copy of the technology with absolute LEF paths
# The platform's copy names its LEF files relative to the DEF, and a DEF read from another folder
# then loses its vias with no more than a warning.
document = tree.parse(technology)
lefdef = document.getroot().find("reader-options/lefdef")
for old in lefdef.findall("lef-files"):
    lefdef.remove(old)
for path in lef_files:
    tree.SubElement(lefdef, "lef-files").text = path
os.makedirs(work_dir, exist_ok=True)
run_technology = os.path.join(work_dir, os.path.basename(technology))
document.write(run_technology)
print(f"gds: technology copy {run_technology}")

# Read the layout
technology_object = pya.Technology()
technology_object.load(run_technology)
layout = pya.Layout()
layout.read(design_def, technology_object.load_layout_options)
top = layout.top_cell()
print(f"gds: top cell {top.name}")

# Replace the LEF views of the placed cells with their GDS
for cell in layout.each_cell():
    if cell.name in masters:
        cell.clear()
for path in cell_gds:
    print(f"gds: cells from {path}")
    layout.read(path)

# Check that every placed cell has a layout
errors = 0
for index in top.called_cells():
    cell = layout.cell(index)
    if not cell.is_empty() or cell.name not in masters:
        continue
    if allowed_empty and allowed_empty.match(cell.name):
        print(f"gds: {cell.name} has no GDS and stays an empty cell")
    else:
        print(f"gds: error: {cell.name} has no GDS")
        errors += 1

# Write the design alone, without the libraries' other cells
merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top.name).copy_tree(top)
merged.write(output_gds)
print(f"gds: wrote {output_gds}")
if errors:
    print(f"gds: {errors} cells have no GDS")
    sys.exit(1)
