import os
import re
import sys

import klayout.db as db

# The reader takes relative LEF paths from the DEF's folder, and makes an
# empty macro of one it cannot find, so every path is made absolute here.
def_file = os.path.abspath(globals()["def"])
out_file = os.path.abspath(globals()["out"])
lef_files = [os.path.abspath(path) for path in globals()["lefs"].split()]
gds_files = [os.path.abspath(path) for path in globals()["gds"].split()]
# Every placed cell must come out of some GDS with shapes or children, but
# those that allow_empty matches; otherwise nothing is written.
allow_empty = re.compile(globals().get("allow_empty", "") or "$^")

# DEF with the platform's layer map; LEF macros are left as empty
# placeholders, which the cells' own GDS fills below.
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = os.path.abspath(globals()["map"])
lefdef.read_lef_with_def = False
lefdef.lef_files = lef_files
lefdef.macro_resolution_mode = 2
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL AND MACRO LAYOUTS
# A cell that an earlier file already drew is not drawn again: a block's GDS
# holds its own copies of the kit's cells.
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for gds in gds_files:
    layout.read(gds, merge)

empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and cell.child_cells() == 0 and not allow_empty.search(cell.name):
        empty.append(cell.name)
if empty:
    print(f"def_to_gds: {len(empty)} cells have no layout: {' '.join(sorted(empty)[:20])}")
    sys.exit(1)

for cell in list(layout.each_cell()):
    if cell.cell_index() != top.cell_index() and cell.is_top():
        cell.prune_cell()

layout.write(out_file)
print(f"def_to_gds: wrote {out_file}, top cell {top.name}, {len(list(top.each_child_cell()))} child cells")
