#!/usr/bin/env python3
# ============================================================================
# handoff_cases.py
# Bad inputs for the hand-off checks, made from real views
# ============================================================================

import argparse
import os
import re
import sys


def statements(lines):
    joined = []
    current = ""
    for line in lines:
        current += line
        if line.endswith("\\"):
            current += "\n"
            continue
        joined.append(current)
        current = ""
    if current:
        joined.append(current)
    return joined


def write(path, lines):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def restore_arc(ours, written, pin, clock):
    """The hand-off view with one reset table of PIN against CLOCK as the writer gave it."""
    tables = []
    for text in (ours, written):
        start = text.find(f'pin("{pin}")')
        end = text.find("\n    pin(", start + 1)
        related = text.find(f'related_pin : "{clock}"', start, end)
        if start < 0 or related < 0:
            sys.exit(f"handoff_cases: no arc of {pin} against {clock}")
        values = text.index("values(", related)
        tables.append((values, text.index(");", values) + 2))
    (first, last), (written_first, written_last) = tables
    if ours[first:last] == written[written_first:written_last]:
        sys.exit(f"handoff_cases: the arc of {pin} against {clock} was never raised")
    return ours[:first] + written[written_first:written_last] + ours[last:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--def", dest="defn", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--restore", nargs=5, action="append", default=[],
                        metavar=("CASE", "LIBERTY", "WRITTEN", "PIN", "CLOCK"))
    args = parser.parse_args()
    name = os.path.basename(args.sdc)
    with open(args.sdc) as handle:
        sdc = statements(handle.read().splitlines())

    # One port name that matches nothing
    target = "[get_ports {core_data_ready}]"
    index = next((i for i, line in enumerate(sdc) if target in line), None)
    if index is None:
        sys.exit(f"handoff_cases: {args.sdc} never names core_data_ready")
    unmatched = list(sdc)
    unmatched[index] = unmatched[index].replace(target, "[get_ports {core_data_redy}]")
    write(os.path.join(args.out, "unmatched", name), unmatched)

    # A Tcl variable among the statements
    variable = ["set budget 800"] + sdc
    write(os.path.join(args.out, "variable", name), variable)

    # clk_core and every statement that names it
    clock = [line for line in sdc if not re.search(r"\bclk_core\b", line)]
    if len(clock) == len(sdc):
        sys.exit(f"handoff_cases: {args.sdc} has no clk_core")
    write(os.path.join(args.out, "clock", name), clock)

    # Every output budget 10 ps longer
    budget = [re.sub(r"^(set_output_delay )(-?[0-9.]+)( .*-max )", lambda m: f"{m.group(1)}{float(m.group(2)) + 10:.6f}{m.group(3)}", line)
              for line in sdc]
    if budget == sdc:
        sys.exit(f"handoff_cases: {args.sdc} has no set_output_delay -max")
    write(os.path.join(args.out, "budget", name), budget)

    # One signal pin of the DEF one track to the east
    with open(args.defn) as handle:
        text = handle.read()
    pins = text.index("\nPINS ")
    match = re.compile(r"(- (?!VDD|VSS)\S+ \+ NET [^;]*?\+ (?:FIXED|PLACED) \( )(-?\d+)", re.S).search(text, pins)
    if not match:
        sys.exit(f"handoff_cases: {args.defn} has no placed signal pin")
    moved = text[:match.start(2)] + str(int(match.group(2)) + 144) + text[match.end(2):]
    with open(os.path.join(args.out, "moved_pin.def"), "w") as handle:
        handle.write(moved)

    # One boundary path of the view better than its flat twin by the limit and more
    with open(args.views) as handle:
        views = handle.read().splitlines()
    index = next((i for i, line in enumerate(views) if line.startswith("boundary ") and "slack=" in line), None)
    if index is None:
        sys.exit(f"handoff_cases: {args.views} has no boundary path")
    views[index] = re.sub(r"slack=(-?[0-9.]+)", lambda m: f"slack={float(m.group(1)) + 1000:.3f}", views[index])
    write(os.path.join(args.out, "optimistic_view.rpt"), views)
    # One delay figure of the partition's timing view changed
    with open(args.liberty) as handle:
        liberty = handle.read()
    match = re.search(r'values *\( *\\?\s*"(-?[0-9.]+)', liberty)
    if not match:
        sys.exit(f"handoff_cases: {args.liberty} has no values table")
    changed = liberty[:match.start(1)] + f"{float(match.group(1)) + 0.001:.6f}" + liberty[match.end(1):]
    with open(os.path.join(args.out, os.path.basename(args.liberty)), "w") as handle:
        handle.write(changed)

    # One reset arc of a hand-off view put back as the writer gave it
    for case, path, written_path, pin, clock in args.restore:
        with open(path) as handle:
            ours = handle.read()
        with open(written_path) as handle:
            written = handle.read()
        write(os.path.join(args.out, case, os.path.basename(path)), [restore_arc(ours, written, pin, clock)])
    print(f"cases written to {args.out}")


if __name__ == "__main__":
    main()
