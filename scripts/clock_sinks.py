#!/usr/bin/env python3
# ============================================================================
# clock_sinks.py
# clk_swc sink insertion by clock gate class
# ============================================================================
import argparse
import re
import sys


def gate_class(sink, gate):
    """Class of a sink by the clock gate above it."""
    if gate == "partition":
        return "partition registers"
    if gate == "-":
        return "top, no gate"
    if ".u_clock_gate." in gate:
        return "bank macros"
    unit = re.sub(r"\[\d+\]", "[*]", gate.rsplit(".", 1)[0])
    return f"gate {unit}"


def read(path):
    rows = []
    with open(path, encoding="utf-8") as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["sink", "insertion_ps", "gate"]:
            sys.exit(f"clock_sinks: {path} has no sink table")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"clock_sinks: {path}:{number} cannot be read")
            rows.append((fields[0], float(fields[1]), fields[2]))
    if not rows:
        sys.exit(f"clock_sinks: {path} lists no sink")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Splits clk_swc sink insertion by gate class.")
    parser.add_argument("tables", nargs="+", help="sinks.tsv of clock_sinks.tcl")
    args = parser.parse_args()

    for path in args.tables:
        rows = read(path)
        classes = {}
        for sink, time, gate in rows:
            classes.setdefault(gate_class(sink, gate), []).append((time, sink))
        times = [time for _, time, _ in rows]
        print(f"{path}: {len(rows)} sinks, {min(times):.2f} to {max(times):.2f} ps, "
              f"skew {max(times) - min(times):.2f} ps")
        print(f"  {'class':48s} {'sinks':>6s} {'min':>8s} {'mean':>8s} {'max':>8s}  earliest / latest")
        for name in sorted(classes, key=lambda key: min(classes[key])[0]):
            entries = sorted(classes[name])
            mean = sum(time for time, _ in entries) / len(entries)
            print(f"  {name:48s} {len(entries):6d} {entries[0][0]:8.2f} {mean:8.2f} {entries[-1][0]:8.2f}"
                  f"  {entries[0][1]} / {entries[-1][1]}")


if __name__ == "__main__":
    main()
