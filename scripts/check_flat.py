#!/usr/bin/env python3
# ============================================================================
# check_flat.py
# Flat timing and clock reports against their limits
# ============================================================================

import argparse
import gzip
import os
import re
import sys

# Fields that each kind of line must carry, by report kind.
TIMING_LINES = {
    "annotation": {"unannotated", "unloaded"},
    "slack": {"check", "worst", "failing"},
    "group": {"check", "slack", "group", "start", "end"},
    "path": {"rank", "check", "slack", "group", "start", "end"},
    "registers": {"copy", "clk_core", "clk_swc"},
    "interclock": {"copy", "from", "to", "check"},
    "boundary": {"copy", "direction", "check"},
}
CLOCK_LINES = {
    "domain": {"name", "sinks"},
    "match": {"copy", "pin_difference", "registers_difference", "sinks_core", "sinks_swc"},
    "library": {"file"},
    "clock_pin": {"slew", "cell", "port", "pin"},
    "slew_pins": {"count"},
}
SECTIONS = {
    "timing": ["annotation", "slack", "worst", "interclock", "boundary"],
    "clocks": ["domains", "match", "slew"],
}
NUMBER = re.compile(r"^-?\d+(\.\d+)?([eE][-+]?\d+)?$")
UNMATCHED = re.compile(r"not found|matched nothing|matches nothing|no objects|does nothing|not match", re.I)


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_report(path, kind, failures):
    """Run fields, lines by keyword and sections of a report; every line parsed."""
    grammar = TIMING_LINES if kind == "timing" else CLOCK_LINES
    run, lines, sections, ended = None, [], [], False
    try:
        text = open(path).read().splitlines()
    except OSError as error:
        failures.append(f"report {path}: {error.strerror}")
        return None, [], []
    for number, line in enumerate(text, 1):
        words = line.split()
        if not words:
            continue
        keyword, fields = words[0], {}
        for word in words[1:]:
            key, equal, value = word.partition("=")
            if not equal or not key:
                fields = None
                break
            fields[key] = value
        if ended:
            failures.append(f"{path}:{number}: text after the end line")
        elif keyword == "run" and fields and {"level", "mode", "corner"} <= fields.keys() and run is None:
            run = fields
        elif keyword == "section" and len(words) == 2:
            sections.append(words[1])
        elif keyword == "end" and len(words) == 1:
            ended = True
        elif keyword in grammar and fields is not None and grammar[keyword] <= fields.keys() and sections:
            lines.append((keyword, fields, number))
        else:
            failures.append(f"{path}:{number}: unparsed line: {line.strip()}")
    if run is None:
        failures.append(f"{path}: no run line")
    if not ended:
        failures.append(f"{path}: no end line, the report is cut short")
    for section in SECTIONS[kind]:
        if section not in sections:
            failures.append(f"{path}: no section {section}")
    return run, lines, sections


def number(fields, key, path, line, failures):
    value = fields.get(key)
    if value is None or not NUMBER.match(value):
        failures.append(f"{path}:{line}: {key} is not a number ({value})")
        return None
    return float(value)


def check_log(path, allowed, failures):
    """Errors, warnings that a name matched nothing, and warnings not allowed."""
    try:
        text = open(path, errors="replace").read().splitlines()
    except OSError as error:
        failures.append(f"log {path}: {error.strerror}")
        return
    for line in text:
        match = re.search(r"\[(WARNING|ERROR) ([A-Z]+-\d+)\]", line)
        if not match:
            if re.match(r"^\s*(Error|ERROR)\b", line):
                failures.append(f"log: {line.strip()}")
            continue
        if match.group(1) == "ERROR":
            failures.append(f"log: {line.strip()}")
        elif UNMATCHED.search(line):
            failures.append(f"log: constraint matched nothing: {line.strip()}")
        elif match.group(2) not in allowed:
            failures.append(f"log: warning not allowed: {line.strip()}")


def read_slew_limits(paths, cells, failures):
    """max_transition in ps of each pin of the given cells, with the library default."""
    limits = {}
    for path in paths:
        path = os.path.expandvars(path)
        if not os.path.isfile(path):
            failures.append(f"slew: library {path} not found")
            continue
        opener = gzip.open if path.endswith(".gz") else open
        scale, default, cell, pin = 1.0, None, None, None
        with opener(path, "rt", errors="replace") as lib:
            for line in lib:
                if "(" not in line and ":" not in line:
                    continue
                match = re.match(r'\s*time_unit\s*:\s*"1(ps|ns)"', line)
                if match:
                    scale = 1000.0 if match.group(1) == "ns" else 1.0
                    continue
                match = re.match(r"\s*default_max_transition\s*:\s*([\d.eE+-]+)", line)
                if match:
                    default = float(match.group(1)) * scale
                    continue
                match = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if match:
                    cell = match.group(1) if match.group(1) in cells else None
                    pin = None
                    if cell:
                        limits.setdefault(cell, {})[None] = default
                    continue
                if cell is None:
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*max_transition\s*:\s*([\d.eE+-]+)", line)
                if match and pin:
                    limits[cell][pin] = float(match.group(1)) * scale
    return limits


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def check_timing(args, failures, notes):
    run, lines, _ = read_report(args.report, "timing", failures)
    limit = args.slack_limit
    for keyword, fields, line in lines:
        if keyword == "annotation":
            count = number(fields, "unannotated", args.report, line, failures)
            if count:
                failures.append(f"annotation: {int(count)} loaded drivers without parasitics")
        elif keyword == "slack":
            worst = number(fields, "worst", args.report, line, failures)
            failing = number(fields, "failing", args.report, line, failures)
            if worst is not None and worst < limit:
                failures.append(f"{fields['check']}: worst slack {worst:.2f} ps, {int(failing or 0)} failing endpoints")
        elif keyword == "registers":
            for tree in ("clk_core", "clk_swc"):
                if not number(fields, tree, args.report, line, failures):
                    failures.append(f"registers: no {tree} register found in {fields['copy']}")
        elif keyword in ("interclock", "boundary"):
            where = f"{fields['copy']} " + (f"{fields['from']} to {fields['to']}" if keyword == "interclock"
                                             else fields["direction"])
            if fields.get("paths") == "0":
                failures.append(f"{keyword}: no {fields['check']} path found, {where}")
                continue
            if fields.get("rank") != "1":
                continue
            slack = number(fields, "slack", args.report, line, failures)
            if slack is not None and slack < limit:
                failures.append(f"{keyword} {fields['check']}: {slack:.2f} ps, {where}, "
                                f"{fields.get('start')} to {fields.get('end')}")
    try:
        paths = open(args.paths).read()
    except OSError as error:
        failures.append(f"paths {args.paths}: {error.strerror}")
    else:
        if paths.count("Startpoint:") < 2 + 4 * bool(lines):
            failures.append(f"paths {args.paths}: fewer full path reports than the session writes")
    check_log(args.log, args.allow_warnings.split(), failures)
    return run


def check_clocks(args, failures, notes):
    run, lines, _ = read_report(args.report, "clocks", failures)
    domains = 0
    for keyword, fields, line in lines:
        if keyword == "domain":
            domains += 1
            if number(fields, "sinks", args.report, line, failures) == 0:
                failures.append(f"domain {fields['name']}: no sink found")
                continue
            insertion = number(fields, "insertion_max", args.report, line, failures)
            skew = number(fields, "skew", args.report, line, failures)
            if insertion is not None and insertion > args.insertion_limit:
                failures.append(f"insertion {fields['name']}: {insertion:.2f} ps over {args.insertion_limit:g} "
                                f"at {fields.get('latest')}")
            if skew is not None and skew > args.skew_limit:
                failures.append(f"skew {fields['name']}: {skew:.2f} ps over {args.skew_limit:g}, "
                                f"{fields.get('earliest')} to {fields.get('latest')}")
        elif keyword == "match" and args.match_limit is not None:
            # The limit holds at the partition pins. At the registers the
            # partition's own trees add their difference, which its own
            # sign-off covers, so that figure is only read.
            difference = number(fields, "pin_difference", args.report, line, failures)
            number(fields, "registers_difference", args.report, line, failures)
            if difference is not None and abs(difference) > args.match_limit:
                failures.append(f"match {fields['copy']}: clk_swc less clk_core {difference:+.2f} ps "
                                f"at the pins, over {args.match_limit:g}")
    if not domains:
        failures.append("domains: no clock")

    # Slew at each clock pin against its Liberty limit
    libraries = [fields["file"] for keyword, fields, _ in lines if keyword == "library"]
    pins = [(fields, line) for keyword, fields, line in lines if keyword == "clock_pin"]
    counts = [fields for keyword, fields, _ in lines if keyword == "slew_pins"]
    if not libraries:
        failures.append("slew: no library listed")
    if len(counts) != 1 or counts[0]["count"] != str(len(pins)) or not pins:
        failures.append(f"slew: {len(pins)} clock pins listed, not the count the session gave")
    limits = read_slew_limits(libraries, {fields["cell"] for fields, _ in pins}, failures)
    worst, highest, over = None, None, []
    for fields, line in pins:
        slew = number(fields, "slew", args.report, line, failures)
        cell = limits.get(fields["cell"])
        if cell is None:
            failures.append(f"slew: no Liberty limit for {fields['cell']}")
            continue
        limit = cell.get(fields["port"], cell.get(None))
        if limit is None or slew is None:
            failures.append(f"slew: no Liberty limit for {fields['cell']}/{fields['port']}")
            continue
        if worst is None or slew - limit > worst[0] - worst[1]:
            worst = (slew, limit, fields["pin"])
        if highest is None or slew > highest[0]:
            highest = (slew, limit, fields["pin"])
        if slew > limit:
            over.append(fields["pin"])
    if worst:
        notes.append(f"highest clock slew {highest[0]:.2f} ps against {highest[1]:g} at {highest[2]}")
        notes.append(f"least margin {worst[1] - worst[0]:.2f} ps, {worst[0]:.2f} against {worst[1]:g} at {worst[2]}")
    if over:
        failures.append(f"slew: {len(over)} clock pins over Liberty's max_transition, first {over[0]}")
    check_log(args.log, args.allow_warnings.split(), failures)
    return run


def summary(args):
    """Table of the figures of several reports."""
    if args.kind == "timing":
        print(f"{'Mode':6}  {'Corner':6}  {'Setup (ps)':>10}  {'Failing':>7}  {'Hold (ps)':>9}  {'Failing':>7}")
    for path in args.reports:
        failures = []
        run, lines, _ = read_report(path, args.kind, failures)
        if failures or run is None:
            print(f"{path}: unreadable")
            continue
        slack = {fields["check"]: fields for keyword, fields, _ in lines if keyword == "slack"}
        setup, hold = slack.get("setup", {}), slack.get("hold", {})
        print(f"{run['mode']:6}  {run['corner']:6}  {setup.get('worst', '-'):>10}  {setup.get('failing', '-'):>7}"
              f"  {hold.get('worst', '-'):>9}  {hold.get('failing', '-'):>7}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    kinds = parser.add_subparsers(dest="kind_name", required=True)
    timing = kinds.add_parser("timing")
    timing.add_argument("--slack-limit", type=float, default=0.0)
    timing.add_argument("--paths", required=True)
    clocks = kinds.add_parser("clocks")
    clocks.add_argument("--insertion-limit", type=float, required=True)
    clocks.add_argument("--skew-limit", type=float, required=True)
    clocks.add_argument("--match-limit", type=float)
    for kind in (timing, clocks):
        kind.add_argument("--report", required=True)
        kind.add_argument("--log", required=True)
        kind.add_argument("--allow-warnings", default="")
    table = kinds.add_parser("summary")
    table.add_argument("--kind", choices=["timing"], required=True)
    table.add_argument("reports", nargs="+")
    args = parser.parse_args()

    if args.kind_name == "summary":
        return summary(args)
    failures, notes = [], []
    run = (check_timing if args.kind_name == "timing" else check_clocks)(args, failures, notes)
    label = f"{args.kind_name} {run['level']} {run['mode']} {run['corner']}" if run else f"{args.kind_name} {args.report}"
    for failure in failures:
        print(f"FAIL  {label}: {failure}")
    if not failures:
        print(f"PASS  {label}")
    for note in notes:
        print(f"      {note}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
