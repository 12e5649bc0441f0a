#!/usr/bin/env python3
# ============================================================================
# layout_channels.py
# Channels between partitions and bank tiles at the top
# ============================================================================

import argparse
import re
import sys

from layout_reader import LayoutError, Layout, fail, print_table, read_lefs, write_table

TURNED = ("E", "W", "FE", "FW")


def box_of(cell):
    width, height = cell.master.width, cell.master.height
    if cell.orient in TURNED:
        width, height = height, width
    return (cell.x, cell.y, cell.x + width, cell.y + height)


def main():
    parser = argparse.ArgumentParser(description="Channel widths at the top.")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--partition", required=True, help="master of the partitions")
    parser.add_argument("--bank", required=True, help="master of the bank macros")
    parser.add_argument("--limit", type=float, required=True, help="um between partitions")
    parser.add_argument("--run", required=True)
    parser.add_argument("--csv", required=True)
    arguments = parser.parse_args()

    try:
        masters = read_lefs(arguments.lef)
        layout = Layout(arguments.layout, masters, nets=False)
    except LayoutError as error:
        fail("layout_channels", error)

    partitions = {name: box_of(cell) for name, cell in layout.cells.items()
                  if cell.master.name == arguments.partition and cell.x is not None}
    if len(partitions) < 2:
        fail("layout_channels", f"{arguments.layout} has {len(partitions)} placed {arguments.partition}, need two")

    # Bank tiles
    # A tile is the pair of macros under one bank instance (u_bankN.u_macro0
    # and u_macro1), taken as the box around both.
    tiles = {}
    for name, cell in layout.cells.items():
        if cell.master.name == arguments.bank and cell.x is not None:
            tile = re.split(r"[./]", name)[0]
            box = box_of(cell)
            old = tiles.get(tile, box)
            tiles[tile] = (min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3]))
    if not tiles:
        fail("layout_channels", f"{arguments.layout} has no placed {arguments.bank}")

    header = ["run", "kind", "from", "to", "gap_um", "limit_um", "verdict"]
    rows, faults = [], []

    # Between neighbours in a row
    rows_by_y = {}
    for name, box in partitions.items():
        rows_by_y.setdefault(round(box[1], 3), []).append(name)
    for y in sorted(rows_by_y, reverse=True):
        names = sorted(rows_by_y[y], key=lambda name: partitions[name][0])
        for left, right in zip(names, names[1:]):
            gap = partitions[right][0] - partitions[left][2]
            passed = 0.0 <= gap <= arguments.limit
            rows.append([arguments.run, "partition to partition", left, right, f"{gap:.3f}",
                         f"{arguments.limit:.1f}", "PASS" if passed else "FAIL"])
            if not passed:
                faults.append(f"{left} to {right} {gap:.3f} um")

    # Partition to its facing tiles
    # The specification sets no limit here, so the gap is only reported and an
    # overlap or a partition without a tile in front of it fails.
    for name in sorted(partitions, key=lambda name: (-partitions[name][1], partitions[name][0])):
        box = partitions[name]
        facing = []
        for tile, other in tiles.items():
            if other[0] < box[2] and box[0] < other[2]:
                gap = max(box[1] - other[3], other[1] - box[3])
                facing.append((gap, tile))
        if not facing:
            rows.append([arguments.run, "partition to bank tile", name, "none", "", "", "FAIL"])
            faults.append(f"{name} faces no bank tile")
            continue
        gap = min(facing)[0]
        nearest = sorted((tile for value, tile in facing if abs(value - gap) < 1e-6),
                         key=lambda tile: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", tile)])
        passed = gap >= 0.0
        rows.append([arguments.run, "partition to bank tile", name, " ".join(nearest), f"{gap:.3f}", "",
                     "REPORT" if passed else "FAIL"])
        if not passed:
            faults.append(f"{name} overlaps {nearest[0]} by {-gap:.3f} um")

    print_table(header, rows)
    write_table(arguments.csv, header, rows)
    if faults:
        print(f"FAIL  channels {'; '.join(faults[:6])}")
        return 1
    print(f"PASS  channels between partitions at most {arguments.limit:.1f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
