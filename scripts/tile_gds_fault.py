import sys

import klayout.db as db

fault = globals()["fault"]
layout = db.Layout()
layout.read(globals()["gds"])
top = layout.top_cell()
tile = layout.cell("ras_tile")
if tile is None:
    sys.exit(f"tile_gds_fault: {globals()['gds']} has no ras_tile")
references = {(instance.trans.angle, instance.trans.is_mirror()): instance
              for instance in top.each_inst() if instance.cell_index == tile.cell_index()}
if len(references) != 4:
    sys.exit(f"tile_gds_fault: {len(references)} orientations of ras_tile, not 4")

# FAULTS
# A fifth reference exactly over the north-west tile, so that the picture
# does not change.
if fault == "fifth_reference":
    top.insert(db.CellInstArray(tile.cell_index(), references[(0, False)].trans))

# The north-east tile mirrored at the x axis instead of the y axis, in its
# own outline.
elif fault == "rotated_reference":
    instance = references[(2, True)]
    box = instance.bbox()
    instance.trans = db.Trans(0, True, box.left, box.top)

# A renamed copy of the tile, which the south-east reference takes.
elif fault == "renamed_copy":
    copy = layout.create_cell("ras_tile_copy")
    copy.copy_shapes(tile)
    copy.copy_instances(tile)
    references[(2, False)].cell_index = copy.cell_index()

# One Metal1 shape moved by 10 nm in the first standard cell, by name,
# under the tile: a change below the tile's own shapes.
elif fault == "moved_shape":
    metal1 = layout.find_layer(8, 0)
    cells = sorted((layout.cell(index) for index in tile.called_cells()), key=lambda cell: cell.name)
    cell = next(cell for cell in cells if cell.name.startswith("sg13g2_") and not cell.shapes(metal1).is_empty())
    shape = next(iter(cell.shapes(metal1).each()))
    shape.transform(db.Trans(0, 10))
    print(f"tile_gds_fault: moved a Metal1 shape of {cell.name}")

else:
    sys.exit(f"tile_gds_fault: no fault named {fault}")

layout.write(globals()["out"])
print(f"tile_gds_fault: wrote {globals()['out']} with the fault {fault}")
