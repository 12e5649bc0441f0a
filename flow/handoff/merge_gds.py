# ============================================================================
# merge_gds.py
# Top GDS from the routed DEF with the partitions merged
# ============================================================================

import argparse
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="defn", required=True)
parser.add_argument("--design", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--library", nargs="+", required=True)
parser.add_argument("--partition", nargs=2, action="append", default=[], metavar=("CELL", "GDS"))
parser.add_argument("--allow-empty", nargs="*", default=[])
parser.add_argument("--out", required=True)
args = parser.parse_args()

# ----------------------------------------------------------------------------
# Routed DEF
# ----------------------------------------------------------------------------
# The kit's technology file maps DEF REGIONS to a layer named REGIONS that its
# layer map does not hold, and the stream writer then gives it the first free
# number (31/0). The regions only steer placement, so they are left out.
# Placement blockages go to PLACEMENT_BLK, which is unmapped as well.
technology = kdb.Technology()
technology.load(args.tech)
options = technology.load_layout_options
config = options.lefdef_config
config.produce_regions = False
config.produce_placement_blockages = False
config.lef_files = args.lef
config.read_lef_with_def = False

layout = kdb.Layout()
layout.read(args.defn, options)
top = layout.cell(args.design)
if top is None:
    sys.exit(f"merge_gds: {args.defn} holds no cell {args.design}")

# Library cells and partitions are filled in from their own GDS below.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# ----------------------------------------------------------------------------
# Library cells
# ----------------------------------------------------------------------------
for path in args.library:
    layout.read(path)

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# A partition's GDS holds its own copies of the library cells. Read as a
# whole, their shapes would be added to the cells already read, so that each
# library cell would hold its shapes twice. Only the partition cell is taken
# from it, with its instances pointed at the cells of the same name here.
for name, path in args.partition:
    source = kdb.Layout()
    source.read(path)
    own = source.cell(name)
    target = layout.cell(name)
    if own is None or target is None:
        sys.exit(f"merge_gds: no cell {name} in {path} or in the DEF")
    target.clear()
    for index in source.layer_indexes():
        target.shapes(layout.layer(source.get_info(index))).insert(own.shapes(index))
    for instance in own.each_inst():
        child = instance.cell
        here = layout.cell(child.name)
        if here is None:
            here = layout.create_cell(child.name)
            here.copy_tree(child)
        array = instance.cell_inst.dup()
        array.cell_index = here.cell_index()
        target.insert(array)

# ----------------------------------------------------------------------------
# Top cell only
# ----------------------------------------------------------------------------
merged = kdb.Layout()
merged.dbu = layout.dbu
merged.create_cell(args.design).copy_tree(top)

empty = [cell.name for cell in merged.each_cell()
         if cell.is_empty() and not any(cell.name.startswith(prefix) for prefix in args.allow_empty)]
orphans = [cell.name for cell in merged.each_cell()
           if cell.name != args.design and cell.parent_cells() == 0]
if empty or orphans:
    sys.exit(f"merge_gds: cells without GDS {empty[:5]}, orphan cells {orphans[:5]}")
merged.write(args.out)
print(f"written {args.out}: {merged.cells()} cells, {len(list(merged.layer_indexes()))} layers")
