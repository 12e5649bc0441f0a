#!/usr/bin/env python3
# ============================================================================
# class_margins.py
# Worst slack of each timing class, every mode and corner
# ============================================================================

import argparse
import sys

from layout_reader import LayoutError, fail, opened, print_table, write_table

FIELDS = ("level", "mode", "corner", "class", "check", "slack", "role", "start", "end", "launch", "capture")
CLASSES = {
    "port": ("core inputs", "core outputs", "crossbar inputs", "crossbar outputs", "scoreboard inputs",
             "scoreboard outputs", "clk_core to clk_swc", "clk_swc to clk_core", "reset bounds", "scan chains",
             "all paths"),
    "top": ("core inputs", "core outputs", "crossbar into partitions", "crossbar from partitions",
            "scoreboard from partitions", "macro inputs", "macro outputs", "macro inputs through hold buffers",
            "SRAM clock gate enables", "register clock gate enables", "AXI ports", "AHB ports",
            "clk_core to clk_swc", "clk_swc to clk_core", "clk_noc to clk_swc", "clk_swc to clk_noc",
            "hclk to clk_swc", "clk_swc to hclk", "reset bounds", "scan chains", "all paths"),
}
CHECKS = ("setup", "hold")


def read_session(path):
    with opened(path) as stream:
        lines = list(enumerate(stream, 1))
    if not lines or lines[0][1].rstrip("\n").split("\t") != list(FIELDS):
        raise LayoutError(f"{path}:1: no header")
    if lines[-1][1].strip() != "end":
        raise LayoutError(f"{path}: the file is cut short")
    rows = []
    for number, line in lines[1:-1]:
        fields = line.rstrip("\n").split("\t")
        if len(fields) != len(FIELDS) or fields[0] not in CLASSES or fields[4] not in CHECKS:
            raise LayoutError(f"{path}:{number}: unparsed line: {line.strip()[:120]}")
        row = dict(zip(FIELDS, fields))
        if row["slack"] != "none":
            try:
                row["slack"] = float(row["slack"])
            except ValueError:
                raise LayoutError(f"{path}:{number}: unparsed line: {line.strip()[:120]}")
        rows.append(row)
    return rows


def main():
    parser = argparse.ArgumentParser(description="Worst slack of each timing class.")
    parser.add_argument("sessions", nargs="+", help="one file a level, mode and corner")
    parser.add_argument("--run", required=True, help="runs that the layouts come from")
    parser.add_argument("--csv", required=True)
    arguments = parser.parse_args()

    try:
        sessions = [read_session(path) for path in arguments.sessions]
    except LayoutError as error:
        fail("class_margins", error)

    failures = []
    table = []
    for rows in sessions:
        if not rows:
            failures.append("a session wrote no class")
            continue
        level, mode, corner = rows[0]["level"], rows[0]["mode"], rows[0]["corner"]
        found = {(row["class"], row["check"]): row for row in rows}
        for name in CLASSES[level]:
            for check in CHECKS:
                row = found.get((name, check))
                if row is None:
                    failures.append(f"{level} {mode} {corner}: no line for class {name} {check}")
                    continue
                slack = row["slack"]
                if slack != "none" and slack < 0.0:
                    failures.append(f"{level} {mode} {corner} {name} {check} {slack:.2f} ps, "
                                    f"{row['start']} to {row['end']}")
                table.append([level, mode, corner, name, check,
                              "no path" if slack == "none" else f"{slack:.2f}",
                              row["role"], row["launch"], row["capture"], row["start"], row["end"]])

    header = ["level", "mode", "corner", "class", "check", "slack_ps", "role", "launch", "capture", "start", "end"]
    print_table(header[:9], [row[:9] for row in table])
    write_table(arguments.csv, ["run"] + header, [[arguments.run] + row for row in table])
    for failure in failures:
        print(f"FAIL  margins {failure}")
    if failures:
        return 1
    print(f"PASS  margins {len(table)} class checks in {len(sessions)} sessions, none negative")
    return 0


if __name__ == "__main__":
    sys.exit(main())
