#!/usr/bin/env python3
# ============================================================================
# layout_hold.py
# Hold-buffer area by path class in a routed level
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

from layout_reader import BUFFER, LayoutError, Layout, fail, opened, print_table, read_lefs, write_table

HOLD_NAME = r"^(output_)?hold\d+$"
CLASSES = ("crossing", "macro", "scan", "partition", "port", "other")
PATH_FIELDS = ("cell", "master", "slack", "role", "start", "start_kind", "launch", "end", "end_kind", "capture",
               "start_tree", "end_tree")
KINDS = ("port", "register", "macro", "partition")
SCAN_PINS = ("SI", "SE")
SCAN_PORTS = re.compile(r"^(scan_in|scan_out|scan_en)(\[\d+\])?$")


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_paths(path):
    """Worst hold path through each hold buffer, as the timing session wrote it."""
    paths = {}
    with opened(path) as stream:
        lines = list(enumerate(stream, 1))
    if not lines or lines[0][1].rstrip("\n").split("\t") != list(PATH_FIELDS):
        raise LayoutError(f"{path}:1: no header")
    if lines[-1][1].strip() != "end":
        raise LayoutError(f"{path}: the file is cut short")
    for number, line in lines[1:-1]:
        fields = line.rstrip("\n").split("\t")
        if len(fields) != len(PATH_FIELDS):
            raise LayoutError(f"{path}:{number}: unparsed line: {line.strip()[:120]}")
        row = dict(zip(PATH_FIELDS, fields))
        if row["slack"] == "none":
            row = {"cell": row["cell"], "master": row["master"], "slack": None}
        else:
            try:
                row["slack"] = float(row["slack"])
            except ValueError:
                raise LayoutError(f"{path}:{number}: unparsed line: {line.strip()[:120]}")
            if row["start_kind"] not in KINDS or row["end_kind"] not in KINDS:
                raise LayoutError(f"{path}:{number}: unparsed line: {line.strip()[:120]}")
        if row["cell"] in paths:
            raise LayoutError(f"{path}:{number}: {row['cell']} a second time")
        paths[row["cell"]] = row
    return paths


def read_stage(text):
    """NAME:MODES:FILE, the file listing the hold buffers of a stage database, '-' for the rest."""
    parts = text.split(":", 2)
    if len(parts) != 3 or not parts[0] or not parts[1]:
        raise LayoutError(f"stage {text} is not NAME:MODES:FILE")
    name, modes, path = parts
    if path == "-":
        return name, modes.split("+"), None
    with opened(path) as stream:
        names = {line.strip() for line in stream if line.strip()}
    return name, modes.split("+"), names


# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------
def pin_name(pin):
    return pin.rsplit("/", 1)[-1]


def serves_scan(path):
    if path["start_kind"] == "port" and SCAN_PORTS.match(path["start"]):
        return True
    if path["end_kind"] == "port" and SCAN_PORTS.match(path["end"]):
        return True
    end_pin = re.sub(r"\[\d+\]$", "", pin_name(path["end"]))
    if path["end_kind"] == "register" and end_pin in SCAN_PINS:
        return True
    # The partitions' own scan pins, seen from the top.
    if path["end_kind"] == "partition" and SCAN_PORTS.match(pin_name(path["end"])):
        return True
    return path["start_kind"] == "partition" and SCAN_PORTS.match(pin_name(path["start"])) is not None


def scan_detail(path):
    for side in ("start", "end"):
        if path[f"{side}_kind"] in ("port", "partition") and SCAN_PORTS.match(pin_name(path[side])):
            return f"chain end {port_family(path[side])}"
    return f"register {port_family(path['end'])}"


def port_family(pin):
    return re.sub(r"\[.*", "", pin_name(pin))


def clock_family(clock):
    return re.sub(r"\d+$", "", clock)


def classify(path, mode):
    """Class and detail of one buffer from the path that it serves."""
    if mode == "shift":
        trees = (path["start_tree"], path["end_tree"])
        if trees[0] == trees[1]:
            return "scan", f"shift mode, {trees[0]}"
        return "scan", f"shift mode, {trees[0]} to {trees[1]}"
    if serves_scan(path):
        return "scan", scan_detail(path)
    launch, capture = path["launch"], path["capture"]
    if "none" not in (launch, capture) and launch != capture:
        return "crossing", f"{clock_family(launch)} to {clock_family(capture)}"
    if "macro" in (path["start_kind"], path["end_kind"]):
        return "macro", "macro output" if path["start_kind"] == "macro" else "macro input"
    if "partition" in (path["start_kind"], path["end_kind"]):
        if path["start_kind"] == "partition":
            return "partition", f"from {port_family(path['start'])}"
        return "partition", f"into {port_family(path['end'])}"
    if path["end_kind"] == "port":
        return "port", f"output {port_family(path['end'])}"
    if path["start_kind"] == "port":
        return "port", f"input {port_family(path['start'])}"
    return "other", f"{clock_family(launch)} registers"


def choose_mode(name, modes, paths):
    """The mode whose hold path through the buffer is the thinnest."""
    found = [(paths[mode][name]["slack"], mode) for mode in modes if paths[mode][name]["slack"] is not None]
    if not found:
        return None
    return min(found)[1]


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Hold-buffer area by path class.")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--paths", action="append", required=True, metavar="MODE=FILE",
                        help="worst hold path through each buffer in one mode")
    parser.add_argument("--stage", action="append", required=True, metavar="NAME:MODES:FILE",
                        help="hold buffers of a stage database and the modes its repair timed, in flow order")
    parser.add_argument("--pattern", default=HOLD_NAME, help="names that hold repair gives")
    parser.add_argument("--limit", type=float, required=True, help="percent of the standard-cell area")
    parser.add_argument("--run", required=True)
    parser.add_argument("--csv", required=True)
    parser.add_argument("--cells-csv", required=True, help="one line per hold buffer")
    arguments = parser.parse_args()

    try:
        masters = read_lefs(arguments.lef)
        layout = Layout(arguments.layout, masters, nets=False)
        paths = {}
        for entry in arguments.paths:
            mode, _, path = entry.partition("=")
            if not path:
                raise LayoutError(f"paths {entry} is not MODE=FILE")
            paths[mode] = read_paths(path)
        stages = [read_stage(text) for text in arguments.stage]
    except LayoutError as error:
        fail("layout_hold", error)

    # Standard-cell area
    # As in the flow's utilization, fill and decap are left out and taps are
    # counted; macros and partitions are not standard cells.
    standard = sum(cell.master.area for cell in layout.cells.values()
                   if cell.master.standard and cell.master.kind != "CORE SPACER")
    if standard <= 0.0:
        fail("layout_hold", f"{arguments.layout} has no standard cells")

    # Hold buffers by name
    pattern = re.compile(arguments.pattern)
    hold = sorted(name for name in layout.cells if pattern.match(name))
    for name in hold:
        if not BUFFER.match(layout.cells[name].master.name):
            fail("layout_hold", f"{name} is a {layout.cells[name].master.name}, not a buffer")
    for mode, rows in paths.items():
        missing = sorted(set(hold) - set(rows))
        extra = sorted(set(rows) - set(hold))
        if missing or extra:
            fail("layout_hold", f"{mode} paths and the layout differ: {len(missing)} buffers without a path "
                 f"({' '.join(missing[:3])}), {len(extra)} paths of no buffer ({' '.join(extra[:3])})")
        for name in hold:
            if rows[name]["master"] != layout.cells[name].master.name:
                fail("layout_hold", f"{mode} paths give {name} as {rows[name]['master']}, "
                     f"the layout as {layout.cells[name].master.name}")
    # Delay cells that the flow placed under another name (port buffers sized
    # for hold) are listed apart and not counted.
    other_delay = sorted(name for name, cell in layout.cells.items()
                         if cell.master.name.startswith(("HB", "DLY")) and not pattern.match(name))

    # Stage of each buffer
    stage_of = {}
    for name in hold:
        for stage, modes, names in stages:
            if names is None or name in names:
                stage_of[name] = (stage, modes)
                break
        else:
            fail("layout_hold", f"{name} is in no stage and no stage takes the rest")
    for stage, modes, names in stages:
        for mode in modes:
            if mode not in paths:
                fail("layout_hold", f"stage {stage} names mode {mode}, which has no paths")

    count = defaultdict(int)
    area = defaultdict(float)
    detail_count = defaultdict(int)
    detail_area = defaultdict(float)
    unclassified = []
    cell_rows = []
    for name in hold:
        master = layout.cells[name].master
        stage, modes = stage_of[name]
        mode = choose_mode(name, modes, paths)
        if mode is None:
            unclassified.append(name)
            cell_rows.append([arguments.run, name, master.name, stage, "none", "unclassified", "no hold path",
                              "", "", "", "", "", "", ""])
            continue
        path = paths[mode][name]
        kind, detail = classify(path, mode)
        count[kind] += 1
        area[kind] += master.area
        detail_count[(kind, detail)] += 1
        detail_area[(kind, detail)] += master.area
        cell_rows.append([arguments.run, name, master.name, stage, mode, kind, detail, f"{path['slack']:.2f}",
                          path["start"], path["end"], path["launch"], path["capture"], path["start_tree"],
                          path["end_tree"]])

    total_count = sum(count.values()) + len(unclassified)
    total = sum(area.values()) + sum(layout.cells[name].master.area for name in unclassified)
    share = 100.0 * total / standard
    passed = share <= arguments.limit and not unclassified

    def percent(value):
        return f"{100.0 * value / standard:.2f}"

    header = ["run", "class", "detail", "cells", "area_um2", "percent_of_standard_cells", "limit_percent",
              "verdict"]
    rows = []
    for kind in CLASSES:
        rows.append([arguments.run, kind, "", count[kind], f"{area[kind]:.2f}", percent(area[kind]), "", ""])
        for (group, detail) in sorted(key for key in detail_count if key[0] == kind):
            rows.append([arguments.run, kind, detail, detail_count[(group, detail)],
                         f"{detail_area[(group, detail)]:.2f}", percent(detail_area[(group, detail)]), "", ""])
    unclassified_area = sum(layout.cells[name].master.area for name in unclassified)
    rows.append([arguments.run, "unclassified", "no hold path in any mode", len(unclassified),
                 f"{unclassified_area:.2f}", percent(unclassified_area), "", ""])
    for stage, modes, names in stages:
        members = [name for name in hold if stage_of[name][0] == stage]
        stage_area = sum(layout.cells[name].master.area for name in members)
        rows.append([arguments.run, "stage", f"{stage} ({'+'.join(modes)})", len(members), f"{stage_area:.2f}",
                     percent(stage_area), "", ""])
    other_area = sum(layout.cells[name].master.area for name in other_delay)
    rows.append([arguments.run, "not counted", "delay cells under other names", len(other_delay),
                 f"{other_area:.2f}", percent(other_area), "", ""])
    rows.append([arguments.run, "total", "", total_count, f"{total:.2f}", f"{share:.2f}", f"{arguments.limit:.1f}",
                 "PASS" if passed else "FAIL"])
    rows.append([arguments.run, "standard cells", "", "", f"{standard:.2f}", "100.00", "", ""])
    print_table(header, rows)
    write_table(arguments.csv, header, rows)
    write_table(arguments.cells_csv, ["run", "cell", "master", "stage", "mode", "class", "detail", "slack_ps",
                                      "start", "end", "launch", "capture", "start_tree", "end_tree"], cell_rows)

    status = 0
    if unclassified:
        print(f"FAIL  hold_buffers {len(unclassified)} buffers have no hold path in their stage's modes, "
              f"{' '.join(unclassified[:4])}")
        status = 1
    if share > arguments.limit:
        print(f"FAIL  hold_buffers {total:.2f} um2 is {share:.2f}% of {standard:.2f} um2, "
              f"over {arguments.limit:.1f}%")
        status = 1
    if status == 0:
        print(f"PASS  hold_buffers {total:.2f} um2 is {share:.2f}% of {standard:.2f} um2, "
              f"at most {arguments.limit:.1f}%")
    return status


if __name__ == "__main__":
    sys.exit(main())
