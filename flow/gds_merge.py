# ----------------------------------------------------------------------
# gds_merge.py: DEF of a level merged with its cells' layouts
# ----------------------------------------------------------------------

# Run by KLayout with the variables technology, def_file, lef_files,
# gds_files, top, allow_empty and out_file.

import os
import re
import sys

import pya

# ======================================================================
# DEF with the platform's layer map
# ======================================================================

# The reader takes a relative LEF path from the DEF's folder and drops a
# LEF that it can't find with a warning alone, which leaves a mirrored
# block without its size and places it wrongly. Every path is therefore
# made absolute and must exist.
lefs = [os.path.abspath(path) for path in lef_files.split()]
gdss = [os.path.abspath(path) for path in gds_files.split()]
missing = [path for path in lefs + gdss if not os.path.isfile(path)]
if missing:
    print(f"gds merge: error: missing {' '.join(missing)}")
    sys.exit(1)

tech = pya.Technology()
tech.load(technology)
options = tech.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# Cells other than the DEF's own vias and the top are emptied and marked
# as undefined, so that each is filled by the first layout that holds
# it. A hardened level's layout then brings its cells only where the
# kit's layouts have not already defined them.
for cell in layout.each_cell():
    if cell.cell_index() == top_index or cell.name.startswith("VIA_"):
        continue
    cell.clear()
    cell.ghost_cell = True

# ======================================================================
# Cell layouts
# ======================================================================

gds_options = pya.LoadLayoutOptions()
gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for gds in gdss:
    print(f"gds merge: reading {gds}")
    layout.read(gds, gds_options)

merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top)
merged_top.copy_tree(layout.cell(top))

# ======================================================================
# Checks
# ======================================================================

errors = 0
allowed = re.compile(allow_empty) if allow_empty else None
for cell in merged.each_cell():
    if cell.cell_index() == merged_top.cell_index():
        continue
    if cell.is_empty() or cell.is_ghost_cell():
        if allowed and allowed.fullmatch(cell.name):
            print(f"gds merge: {cell.name} has no layout and stays a black box")
        else:
            print(f"gds merge: error: {cell.name} has no layout")
            errors += 1
for cell in merged.top_cells():
    if cell.name != top:
        print(f"gds merge: error: {cell.name} is placed nowhere")
        errors += 1
if errors:
    sys.exit(1)

merged.write(out_file)
print(f"gds merge: wrote {out_file} with {merged.cells()} cells")
