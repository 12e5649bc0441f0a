#!/usr/bin/env python3
# ============================================================================
# eco_picture.py
# PNG picture of the cells that an ECO changed
# ============================================================================
"""Draws a routed DEF's blocks, macros and cells, with the cells that an ECO
added, resized or moved in red, the fillers left out, in a window round the
changed cells."""
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_reader import Layout, read_lefs  # noqa: E402

SIZE_90 = ("R90", "R270", "MX90", "MY90", "FE", "FW", "W", "E")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--changes", required=True, help="the ECO's table of changes")
    parser.add_argument("--margin", type=float, default=10.0, help="um round the changed cells")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    import klayout.db as db
    import klayout.lay as lay

    masters = read_lefs(args.lef)
    layout = Layout(args.def_file, masters, nets=False)
    changed = set()
    with open(args.changes) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] in ("added", "resized", "moved"):
                changed.add(fields[1])

    picture = db.Layout()
    picture.dbu = 1.0 / layout.units
    top = picture.create_cell("eco")
    die_layer = picture.layer(1, 0)
    block_layer = picture.layer(2, 0)
    cell_layer = picture.layer(3, 0)
    changed_layer = picture.layer(4, 0)
    units = layout.units
    x0, y0, x1, y1 = (round(value * units) for value in layout.die)
    top.shapes(die_layer).insert(db.Box(x0, y0, x1, y1))

    drawn = []
    for cell in layout.cells.values():
        master = cell.master
        if master.physical or cell.x is None:
            continue
        width = round(master.width * layout.units)
        height = round(master.height * layout.units)
        if cell.orient in SIZE_90:
            width, height = height, width
        x = round(cell.x * units)
        y = round(cell.y * units)
        box = db.Box(x, y, x + width, y + height)
        if cell.name in changed:
            top.shapes(changed_layer).insert(box)
            drawn.append(box)
        elif master.standard:
            top.shapes(cell_layer).insert(box)
        else:
            top.shapes(block_layer).insert(box)
    if not drawn:
        sys.exit("eco_picture.py: no changed cell found in the DEF")
    window = drawn[0]
    for box in drawn[1:]:
        window = window + box
    margin = round(args.margin * layout.units)
    window = window.enlarged(margin, margin)

    view = lay.LayoutView()
    index = view.create_layout(True)
    view.cellview(index).layout().assign(picture)
    view.select_cell(view.cellview(index).layout().cell_by_name("eco"), index)
    styles = {(1, 0): (0x404040, 1), (2, 0): (0xB0C8D8, 0), (3, 0): (0xD0D0D0, 0), (4, 0): (0xE02020, 0)}
    for (layer, datatype), (color, pattern) in styles.items():
        properties = lay.LayerProperties()
        properties.source = f"{layer}/{datatype}@{index + 1}"
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = pattern
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()
    view.zoom_box(db.DBox(window.left * picture.dbu, window.bottom * picture.dbu,
                          window.right * picture.dbu, window.top * picture.dbu))
    height = round(args.width * window.height() / window.width())
    if os.path.exists(args.out):
        os.remove(args.out)
    view.save_image(args.out, args.width, height)
    if not os.path.isfile(args.out) or os.path.getsize(args.out) == 0:
        sys.exit(f"eco_picture.py: no picture written to {args.out}")
    print(f"{args.out}: {len(drawn)} changed cells in "
          f"{window.width() / layout.units:.1f} x {window.height() / layout.units:.1f} um")


if __name__ == "__main__":
    main()
