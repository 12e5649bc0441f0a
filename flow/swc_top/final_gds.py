# ============================================================================
# final_gds.py
# Merged top GDS cleaned for sign-off and hand-off
# ============================================================================

import argparse
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--library", nargs="+", required=True)
parser.add_argument("--drop-layer", action="append", default=[], metavar="LAYER/DATATYPE")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    sys.exit(f"final_gds: {message}")


def shape_count(cell, layout):
    return sum(cell.shapes(index).size() for index in layout.layer_indexes())


layout = kdb.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    fail(f"{args.gds} holds no cell {args.top}")

# ----------------------------------------------------------------------------
# Layers outside the kit's map
# ----------------------------------------------------------------------------
# The merge writes the DEF's placement regions to a layer that the kit's
# layer map does not hold. They only steered placement, so they are removed,
# and only plain boxes in the top cell may stand there.
for text in args.drop_layer:
    layer, datatype = (int(part) for part in text.split("/"))
    index = layout.find_layer(layer, datatype)
    if index is None:
        fail(f"layer {text} is not in {args.gds}")
    for cell in layout.each_cell():
        shapes = cell.shapes(index)
        if shapes.size() == 0:
            continue
        if cell.cell_index() != top.cell_index():
            fail(f"layer {text} holds shapes in {cell.name}, not only in {args.top}")
        if any(not shape.is_box() for shape in shapes.each()):
            fail(f"layer {text} holds shapes other than boxes")
        print(f"final_gds: {shapes.size()} boxes removed from layer {text}")
    layout.delete_layer(index)

# ----------------------------------------------------------------------------
# Library cells
# ----------------------------------------------------------------------------
# A library cell that both levels use is read once with the kit's cells and
# once with the partition's GDS, and the merge adds the second copy's shapes
# to the first. Each takes its shapes from the library again.
library = kdb.Layout()
for path in args.library:
    library.read(path)
if library.dbu != layout.dbu:
    fail(f"library unit {library.dbu} differs from {layout.dbu}")

replaced = 0
for cell in layout.each_cell():
    source = library.cell(cell.name) if library.has_cell(cell.name) else None
    if source is None or cell.cell_index() == top.cell_index():
        continue
    if source.child_cells() != 0 or cell.child_cells() != 0:
        fail(f"library cell {cell.name} has instances")
    before = shape_count(cell, layout)
    cell.clear()
    for index in library.layer_indexes():
        cell.shapes(layout.layer(library.get_info(index))).insert(source.shapes(index))
    if shape_count(cell, layout) != shape_count(source, library):
        fail(f"{cell.name} holds {shape_count(cell, layout)} shapes, the library {shape_count(source, library)}")
    if before != shape_count(source, library):
        replaced += 1
print(f"final_gds: {replaced} library cells held shapes twice and were taken from the library again")

# ----------------------------------------------------------------------------
# Other cells
# ----------------------------------------------------------------------------
# Vias of the same name in both DEFs are merged the same way. A shape that
# stands twice at the same place on the same layer is kept once.
removed = 0
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or library.has_cell(cell.name):
        continue
    for index in layout.layer_indexes():
        shapes = cell.shapes(index)
        seen = set()
        doubles = []
        for shape in shapes.each():
            key = shape.to_s()
            if key in seen:
                doubles.append(shape)
            else:
                seen.add(key)
        for shape in doubles:
            shapes.erase(shape)
        removed += len(doubles)
print(f"final_gds: {removed} doubled shapes removed from other cells")

options = kdb.SaveLayoutOptions()
options.format = "GDS2"
layout.write(args.out, options)
