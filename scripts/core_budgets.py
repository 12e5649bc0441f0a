#!/usr/bin/env python3
# ============================================================================
# core_budgets.py
# Core port budgets of the top against the registers' mean
# ============================================================================

# Each resolved SDC was written with one partition view loaded. A core port's
# delay, counted from the partition's clk_core pin, less the partition's
# insertion at that view's corner must equal the specification's budget.

import argparse
import re
import sys

VIEWS = {"SS": "swc_port", "TT": "swc_port_typical", "FF": "swc_port_fast"}
BUDGETS = {("input", "max"): 800.0, ("input", "min"): 50.0,
           ("output", "max"): 800.0, ("output", "min"): -50.0}
SCAN_BUDGETS = {("input", "max"): 500.0, ("input", "min"): 50.0,
                ("output", "max"): 500.0, ("output", "min"): -50.0}
DELAY = re.compile(r"^set_(input|output)_delay\s+(-?[\d.]+)\s+(.*)$")
TABLE_ROW = re.compile(r"^\s*(swc_port\w*)\s+(-?[\d.]+)\s*$")
CORE_PORT = re.compile(r"^c([0-7])_\w+")
SCAN_PORT = re.compile(r"^scan_(?:in|out)\[(\d+)\]$")
TOLERANCE = 0.001


class InputError(Exception):
    pass


def read_table(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    table = {}
    inside = False
    for line in lines:
        if line.startswith("set core_insertion {"):
            inside = True
        elif inside and line.strip() == "}":
            inside = False
        elif inside:
            row = TABLE_ROW.match(line)
            if not row:
                raise InputError(f"{path}: unparsed table line: {line}")
            table[row.group(1)] = float(row.group(2))
    missing = [view for view in VIEWS.values() if view not in table]
    if missing:
        raise InputError(f"{path}: no insertion for {' '.join(missing)}")
    return table


def option(text, name):
    found = re.search(rf"-{name}\s+\[get_\w+\s+(?:\{{([^}}]*)\}}|([^\s\]]+))\]", text)
    return (found.group(1) or found.group(2)).strip() if found else None


def core_of(port):
    core = CORE_PORT.match(port)
    if core:
        return int(core.group(1)), BUDGETS
    scan = SCAN_PORT.match(port)
    if scan and int(scan.group(1)) < 48 and int(scan.group(1)) % 6 == 0:
        return int(scan.group(1)) // 6, SCAN_BUDGETS
    return None, None


def check(corner, path, insertion):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    failures = []
    counted = 0
    seen = set()
    for line in lines:
        delay = DELAY.match(line)
        if not delay:
            continue
        way, value, rest = delay.group(1), float(delay.group(2)), delay.group(3)
        side = "max" if " -max" in rest else "min" if " -min" in rest else None
        target = re.search(r"\[get_ports\s+(?:\{([^}]*)\}|([^\s\]]+))\]\s*$", rest)
        if side is None or target is None:
            raise InputError(f"{path}: unparsed delay line: {line}")
        for port in (target.group(1) or target.group(2)).split():
            core, budgets = core_of(port)
            if core is None:
                continue
            clock = option(rest, "clock")
            pin = option(rest, "reference_pin")
            expected_pin = f"u_port{core}/clk_core"
            shift = insertion if (way, side) in (("input", "max"), ("input", "min")) else -insertion
            expected = budgets[(way, side)] + shift
            counted += 1
            seen.add((port, way, side))
            if clock != f"clk_core{core}" or pin != expected_pin:
                failures.append(f"{port} {way} -{side}: clock {clock}, reference {pin}, "
                                f"not clk_core{core} at {expected_pin}")
            elif abs(value - expected) > TOLERANCE:
                failures.append(f"{port} {way} -{side}: {value:.4f} ps from the pin is "
                                f"{value - shift:.4f} ps from the registers' mean, "
                                f"not {budgets[(way, side)]:.1f}")
    if counted == 0:
        raise InputError(f"{path}: no core port delay found")
    return counted, len({port for port, _, _ in seen}), failures


def main():
    parser = argparse.ArgumentParser(description="Core port budgets of the top against the registers' mean")
    parser.add_argument("--table", required=True)
    parser.add_argument("--sdc", action="append", required=True, help="CORNER=FILE")
    arguments = parser.parse_args()
    try:
        table = read_table(arguments.table)
        status = 0
        for item in arguments.sdc:
            corner, _, path = item.partition("=")
            if corner not in VIEWS or not path:
                raise InputError(f"--sdc {item}: give CORNER=FILE with CORNER one of {' '.join(VIEWS)}")
            insertion = table[VIEWS[corner]]
            counted, ports, failures = check(corner, path, insertion)
            for failure in failures[:10]:
                print(f"FAIL  core budgets {corner}: {failure}")
            if failures:
                print(f"FAIL  core budgets {corner}: {len(failures)} of {counted} delays on {ports} ports "
                      f"miss the budget with the table's insertion of {insertion:.1f} ps")
                status = 1
            else:
                print(f"PASS  core budgets {corner}: {counted} delays on {ports} ports count from the "
                      f"registers' mean (pin plus {insertion:.1f} ps)")
        return status
    except InputError as error:
        print(f"FAIL  core budgets: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
