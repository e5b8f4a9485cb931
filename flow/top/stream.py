# rlq_top stream-out with the slice layouts merged
#
# Run by KLayout with -rd design_name, in_def, cell_files, slice_files,
# tech_file, out_file and allow_empty.
import os
import re
import sys
import tempfile

import pya

errors = 0

# Read the DEF with the technology's LEF settings
technology = pya.Technology()
technology.load(tech_file)
layout = pya.Layout()
layout.read(in_def, technology.load_layout_options)
top = layout.cell(design_name)
print(f"stream: read {in_def}")

# Empty the abstracts, keeping the vias and fill that the DEF defines
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if not cell.name.startswith("VIA_") and not cell.name.endswith("_DEF_FILL"):
        cell.clear()

# Merge the standard cells
for path in cell_files.split():
    layout.read(path)
    print(f"stream: merged {path}")

# Merge each slice with its own vias and fill renamed
# A slice's pdngen and router name their vias as the top's do, from the cut
# array alone, while the enclosures differ. Merged by name, both cells got
# the shapes of both, and the top's M5 pads became crosses (M5.AUX.3 in run
# T8). Each slice's via and fill cells therefore take the slice's name first.
with tempfile.TemporaryDirectory() as scratch:
    for path in slice_files.split():
        part = pya.Layout()
        part.read(path)
        part_top = part.top_cell()
        renamed = 0
        for cell in part.each_cell():
            if cell.name.startswith("VIA_") or cell.name.endswith("_DEF_FILL"):
                cell.name = f"{part_top.name}_{cell.name}"
                renamed += 1
        copy = os.path.join(scratch, os.path.basename(path))
        part.write(copy)
        layout.read(copy)
        print(f"stream: merged {path} as {part_top.name}, {renamed} via and fill cells renamed")

# Keep only what the top instantiates
output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(design_name).copy_tree(top)

# Check for empty and orphan cells
allowed = re.compile(allow_empty) if allow_empty else None
for cell in output.each_cell():
    if cell.is_empty():
        if allowed is not None and allowed.match(cell.name):
            print(f"stream: WARNING cell {cell.name} left empty, as allowed")
        else:
            print(f"stream: ERROR cell {cell.name} has no layout")
            errors += 1
    if cell.name != design_name and cell.parent_cells() == 0:
        print(f"stream: ERROR orphan cell {cell.name}")
        errors += 1

if errors:
    print(f"stream: FAIL {errors} errors")
    sys.exit(1)

# Write the layout
output.write(out_file)
print(f"stream: wrote {out_file}")
