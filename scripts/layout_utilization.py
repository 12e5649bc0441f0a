#!/usr/bin/env python3
# ============================================================================
# layout_utilization.py
# Cell area of a routed layout over its core
# ============================================================================

import argparse
import sys

from layout_reader import LayoutError, Layout, fail, print_table, read_lefs, write_table


def main():
    parser = argparse.ArgumentParser(description="Utilization of a routed layout.")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--target", type=float, required=True, help="percent of the core")
    parser.add_argument("--step-rows", type=int, required=True,
                        help="rows by which the outline's height steps")
    parser.add_argument("--run", required=True, help="run name for the table")
    parser.add_argument("--csv", required=True)
    arguments = parser.parse_args()

    try:
        masters = read_lefs(arguments.lef)
        layout = Layout(arguments.layout, masters, nets=False)
    except LayoutError as error:
        fail("layout_utilization", error)
    if not layout.rows:
        fail("layout_utilization", f"{arguments.layout} has no rows to measure the core")

    # Area by kind
    area = {"logic": 0.0, "tap": 0.0, "fill": 0.0, "block": 0.0}
    count = dict.fromkeys(area, 0)
    for cell in layout.cells.values():
        master = cell.master
        if master.block:
            kind = "block"
        elif master.kind == "CORE WELLTAP":
            kind = "tap"
        elif master.kind == "CORE SPACER":
            kind = "fill"
        else:
            kind = "logic"
        area[kind] += master.area
        count[kind] += 1
    core = layout.core_area()

    # Percent of the core
    # The flow counts every instance but fill and decap (the kit's CORE SPACER
    # cells), taps and macros included, so the judged figure does the same.
    counted = area["logic"] + area["tap"] + area["block"]
    flow_figure = 100.0 * counted / core
    logic_only = 100.0 * area["logic"] / core

    # Nearest outline
    # The height moves in steps of whole row pairs, so the outline passes when
    # neither the next smaller nor the next larger height in such steps comes
    # nearer to the target: a looser outline fails as well as a tighter one.
    step_area = arguments.step_rows * core / len(layout.rows)
    if step_area >= core:
        fail("layout_utilization", f"{arguments.layout} has no more than {arguments.step_rows} rows")
    smaller = 100.0 * counted / (core - step_area)
    larger = 100.0 * counted / (core + step_area)
    distance = abs(flow_figure - arguments.target)
    passed = distance <= abs(smaller - arguments.target) and distance <= abs(larger - arguments.target)

    header = ["run", "figure", "cells", "area_um2", "percent_of_core", "limit_percent", "verdict"]
    rows = [
        [arguments.run, "core", "", f"{core:.2f}", "100.0", "", ""],
        [arguments.run, "logic cells", count["logic"], f"{area['logic']:.2f}", f"{logic_only:.2f}", "", ""],
        [arguments.run, "tap cells", count["tap"], f"{area['tap']:.2f}", f"{100.0 * area['tap'] / core:.2f}", "", ""],
        [arguments.run, "macros", count["block"], f"{area['block']:.2f}", f"{100.0 * area['block'] / core:.2f}", "", ""],
        [arguments.run, "fill and decap (left out)", count["fill"], f"{area['fill']:.2f}",
         f"{100.0 * area['fill'] / core:.2f}", "", ""],
        [arguments.run, "utilization, taps counted", "", f"{counted:.2f}", f"{flow_figure:.2f}",
         f"{arguments.target:.1f}", "PASS" if passed else "FAIL"],
        [arguments.run, f"{arguments.step_rows} rows fewer", "", "", f"{smaller:.2f}", "", ""],
        [arguments.run, f"{arguments.step_rows} rows more", "", "", f"{larger:.2f}", "", ""],
        [arguments.run, "utilization, taps left out", "", f"{area['logic']:.2f}", f"{logic_only:.2f}", "", ""],
    ]
    print_table(header, rows)
    write_table(arguments.csv, header, rows)
    nearest = (f"{flow_figure:.2f}% of the core against {arguments.target:.1f}%, "
               f"{smaller:.2f}% with {arguments.step_rows} rows fewer, {larger:.2f}% with {arguments.step_rows} more")
    if not passed:
        print(f"FAIL  utilization {nearest}")
        return 1
    print(f"PASS  utilization {nearest}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
