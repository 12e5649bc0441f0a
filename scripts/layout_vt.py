#!/usr/bin/env python3
# ============================================================================
# layout_vt.py
# Threshold flavour shares of the logic cells
# ============================================================================

import argparse
import collections
import re
import sys

from layout_reader import LayoutError, Layout, fail, flavour, opened, print_table, read_lefs, write_table

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def netlist_masters(path):
    """Count of each master instantiated in a flat netlist."""
    counts = collections.Counter()
    modules = 0
    with opened(path) as stream:
        for line in stream:
            if line.lstrip().startswith("module "):
                modules += 1
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                counts[match.group(1)] += 1
    if modules != 1:
        raise LayoutError(f"{path}: {modules} modules, a flat netlist has one")
    return counts


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the logic cells.")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--netlist", required=True, help="the layout's own Verilog, counted against the DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limit", type=float, required=True, help="percent of the logic cells")
    parser.add_argument("--run", required=True)
    parser.add_argument("--csv", required=True)
    arguments = parser.parse_args()

    try:
        masters = read_lefs(arguments.lef)
        layout = Layout(arguments.layout, masters, nets=False)
        listed = netlist_masters(arguments.netlist)
    except LayoutError as error:
        fail("layout_vt", error)

    # Logic cells by flavour
    # Fill, decap and taps are left out, and so are macros and partitions;
    # tie cells are counted.
    cells = collections.Counter()
    area = collections.Counter()
    placed = collections.Counter()
    left_out = collections.Counter()
    for cell in layout.cells.values():
        master = cell.master
        if master.block:
            left_out["macros and partitions"] += 1
            continue
        if master.physical:
            left_out["taps" if master.kind == "CORE WELLTAP" else "fill and decap"] += 1
            continue
        kind = flavour(master.name)
        if kind is None:
            fail("layout_vt", f"{arguments.layout}: {master.name} has no threshold flavour")
        cells[kind] += 1
        area[kind] += master.area
        placed[master.name] += 1

    # Netlist against the DEF
    unknown = sorted(name for name in listed if name not in masters)
    if unknown:
        fail("layout_vt", f"{arguments.netlist}: unknown master {' '.join(unknown[:6])}")
    in_netlist = collections.Counter({name: number for name, number in listed.items()
                                      if not masters[name].block and not masters[name].physical})
    differ = sorted(name for name in set(in_netlist) | set(placed) if in_netlist[name] != placed[name])
    if differ:
        fail("layout_vt", "netlist and DEF differ on " +
             " ".join(f"{name} {in_netlist[name]}/{placed[name]}" for name in differ[:6]))

    total = sum(cells.values())
    total_area = sum(area.values())
    if total == 0:
        fail("layout_vt", f"{arguments.layout} has no logic cells")
    share = 100.0 * cells["SL"] / total
    passed = share <= arguments.limit

    header = ["run", "flavour", "cells", "percent_of_cells", "area_um2", "percent_of_area", "limit_percent", "verdict"]
    rows = []
    for kind in ("L", "R", "SL"):
        judged = kind == "SL"
        rows.append([arguments.run, FLAVOURS[kind], cells[kind], f"{100.0 * cells[kind] / total:.2f}",
                     f"{area[kind]:.2f}", f"{100.0 * area[kind] / total_area:.2f}",
                     f"{arguments.limit:.1f}" if judged else "", ("PASS" if passed else "FAIL") if judged else ""])
    rows.append([arguments.run, "all logic cells", total, "100.00", f"{total_area:.2f}", "100.00", "", ""])
    for name in sorted(left_out):
        rows.append([arguments.run, f"{name} (left out)", left_out[name], "", "", "", "", ""])
    print_table(header, rows)
    write_table(arguments.csv, header, rows)
    print(f"netlist: {total} logic cells, the same masters as the DEF")
    if not passed:
        print(f"FAIL  slvt_share {share:.2f}% of {total} logic cells is over {arguments.limit:.1f}%")
        return 1
    print(f"PASS  slvt_share {share:.2f}% of {total} logic cells, at most {arguments.limit:.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
