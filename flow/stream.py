# =============================================================================
# stream.py
# DEF streamed to GDS with the cell layouts merged
# =============================================================================
import re
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
# The LEF files are given by absolute path, so the vias do not depend on the
# folder that the DEF was read from.
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(design, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"stream: no cell {top} in the DEF")

# Cell outlines from the LEF are dropped, then filled from the GDS files. A
# cell that two files hold (the standard cells, in the kit's files and in a
# hardened block's) replaces the earlier copy, where the default would add
# its shapes to it a second time.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

# The router names a generated via by its layers, cuts and pitch alone, so a
# hardened block can hold a via of the same name with other enclosures
# (VIA45_1_2_58_58 of the top's regfile straps and of the slice). The design's
# own vias are renamed first, or the block's copy would replace them.
for cell in layout.each_cell():
    if cell.name.startswith("VIA"):
        cell.name = f"{top}_{cell.name}"
replace = pya.LoadLayoutOptions()
replace.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in layouts.split():
    layout.read(path, replace)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(layout.cell(top))

allowed = re.compile(empty) if empty else None
errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and cell.name != top:
        if allowed and allowed.match(cell.name):
            print(f"stream: {cell.name} has no layout and stays a box")
        else:
            print(f"stream: error: {cell.name} has no layout")
            errors += 1
    elif cell.name != top and cell.parent_cells() == 0:
        print(f"stream: error: {cell.name} is not placed in {top}")
        errors += 1

merged.write(out)
print(f"stream: wrote {out}, {errors} errors")
sys.exit(1 if errors else 0)
