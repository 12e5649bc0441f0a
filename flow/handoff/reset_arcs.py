#!/usr/bin/env python3
# ============================================================================
# reset_arcs.py
# Reset arcs of a timing view raised by clock insertion
# ============================================================================

# The block bounds its reset inputs with set_max_delay -ignore_clock_latency,
# which a Liberty arc cannot carry. The writer turns each bound into a setup
# arc against a clock pin and nets out the early clock insertion behind that
# pin, and a reader that ignores clock latency at the pin then gains that
# insertion on every reset path. Each reset arc is therefore raised by the
# view's own max_clock_tree_path of its clock at the same clock slew. This
# is pessimistic by the spread of the tree.

import argparse
import fnmatch
import math
import re
import sys

GROUP = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{\s*$")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
INDEX = re.compile(r"^\s*(index_[12])\s*\(\s*\"([^\"]*)\"\s*\)\s*;")
VALUES = re.compile(r"^(\s*values\s*\()")
RAISED = {"setup_rising": "cell_rise", "recovery_rising": "cell_rise",
          "setup_falling": "cell_fall", "recovery_falling": "cell_fall"}
UNJUDGED = ("hold_", "removal_", "non_seq_")


class LibertyError(Exception):
    pass


def numbers(text):
    return [float(item) for item in text.replace("\\", "").replace('"', "").replace("\n", "").split(",") if item.strip()]


def figure(value):
    """Up to two decimals, rounded up so that the arc never gets kinder."""
    value = math.ceil(round(value * 100.0, 6)) / 100.0
    text = f"{value:.2f}".rstrip("0").rstrip(".")
    return "0" if text in ("-0", "") else text


def interpolate(index, table, slew):
    if len(index) != len(table) or len(index) < 2:
        raise LibertyError("clock tree table and its index differ in length")
    segment = next((i for i in range(len(index) - 1) if slew <= index[i + 1]), len(index) - 2)
    x0, x1 = index[segment], index[segment + 1]
    y0, y1 = table[segment], table[segment + 1]
    return y0 + (y1 - y0) * (slew - x0) / (x1 - x0)


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------
def read_groups(lines):
    """Every group with its path of names, its attributes, its tables and its line span."""
    templates = {}
    groups = []
    stack = []
    number = 0
    while number < len(lines):
        line = lines[number]
        opened = GROUP.match(line)
        if opened:
            group = {"kind": opened.group(1), "name": opened.group(2), "first": number,
                     "attributes": {}, "index": {}, "values": None, "children": [],
                     "path": [item["kind"] + ":" + item["name"] for item in stack]}
            if stack:
                stack[-1]["children"].append(group)
            stack.append(group)
            groups.append(group)
            number += 1
            continue
        if line.strip() == "}":
            if not stack:
                raise LibertyError(f"line {number + 1}: closing brace without a group")
            group = stack.pop()
            group["last"] = number
            if group["kind"] == "lu_table_template":
                templates[group["name"]] = group
            number += 1
            continue
        if stack and VALUES.match(line):
            first = number
            while not lines[number].rstrip().endswith(");"):
                number += 1
                if number == len(lines):
                    raise LibertyError(f"line {first + 1}: values never closed")
            text = "\n".join(lines[first:number + 1])
            stack[-1]["values"] = (first, number, text[text.index("(") + 1:text.rindex(")")])
            number += 1
            continue
        if stack:
            index = INDEX.match(line)
            attribute = ATTRIBUTE.match(line)
            if index:
                stack[-1]["index"][index.group(1)] = numbers(index.group(2))
            elif attribute:
                stack[-1]["attributes"][attribute.group(1)] = attribute.group(2).strip()
        number += 1
    if stack:
        raise LibertyError(f"group {stack[-1]['kind']}({stack[-1]['name']}) is never closed")
    return templates, groups


def table_axes(table, templates):
    template = templates.get(table["name"])
    variables = {}
    index = {}
    if template:
        for axis in ("1", "2", "3"):
            if f"variable_{axis}" in template["attributes"]:
                variables[axis] = template["attributes"][f"variable_{axis}"]
        index.update(template["index"])
    index.update(table["index"])
    return variables, index


def clock_insertion(pins, templates):
    """The late tree insertion of each clock pin, by edge, as (index, values)."""
    insertion = {}
    for pin in pins.values():
        for timing in (child for child in pin["children"] if child["kind"] == "timing"):
            if timing["attributes"].get("timing_type") != "max_clock_tree_path":
                continue
            for table in timing["children"]:
                if table["kind"] not in ("cell_rise", "cell_fall") or table["values"] is None:
                    continue
                variables, index = table_axes(table, templates)
                if variables.get("1") != "input_net_transition" or "index_1" not in index:
                    raise LibertyError(f"pin {pin['name']}: max_clock_tree_path {table['kind']} is not "
                                       f"indexed by input_net_transition alone")
                insertion[(pin["name"], table["kind"])] = (index["index_1"], numbers(table["values"][2]))
    return insertion


# ----------------------------------------------------------------------------
# Rewrite
# ----------------------------------------------------------------------------
def raise_table(table, templates, insertion, related, edge, lines):
    variables, index = table_axes(table, templates)
    axis = next((key for key, name in variables.items() if name == "related_pin_transition"), None)
    if axis is None or f"index_{axis}" not in index:
        raise LibertyError(f"{table['kind']}({table['name']}) against {related} has no related_pin_transition index")
    if (related, edge) not in insertion:
        raise LibertyError(f"clock pin {related} has no max_clock_tree_path {edge}")
    tree_index, tree = insertion[(related, edge)]
    slews = index[f"index_{axis}"]
    other = index.get("index_2" if axis == "1" else "index_1", [0.0]) if len(variables) > 1 else [0.0]
    first, last, text = table["values"]
    values = numbers(text)
    if len(values) != len(slews) * len(other):
        raise LibertyError(f"line {first + 1}: {len(values)} values for a {len(slews)} by {len(other)} table")
    added = []
    for position in range(len(values)):
        row, column = divmod(position, len(other))
        slew = slews[row] if axis == "1" else slews[column]
        extra = interpolate(tree_index, tree, slew)
        added.append(extra)
        values[position] += extra
    prefix = VALUES.match(lines[first]).group(1)
    rows = [values[start:start + len(other)] for start in range(0, len(values), len(other))]
    body = [",".join(figure(value) for value in row) for row in rows]
    written = [(prefix if number == 0 else " ") + f'"{row}"' + (",\\" if number < len(body) - 1 else ");")
               for number, row in enumerate(body)]
    return first, last, written, min(added), max(added)


def rewrite(lines, patterns):
    templates, groups = read_groups(lines)
    cells = [group for group in groups if group["kind"] == "cell"]
    if len(cells) != 1:
        raise LibertyError(f"{len(cells)} cells in the library, one expected")
    pins = {child["name"]: child for child in cells[0]["children"] if child["kind"] == "pin"}
    insertion = clock_insertion(pins, templates)
    changes = []
    report = []
    for pattern in patterns:
        matched = [name for name in pins if fnmatch.fnmatchcase(name, pattern)]
        if not matched:
            raise LibertyError(f"no pin matches {pattern}")
        for name in matched:
            raised = 0
            for timing in (child for child in pins[name]["children"] if child["kind"] == "timing"):
                kind = timing["attributes"].get("timing_type", "combinational")
                related = timing["attributes"].get("related_pin", "")
                if kind.startswith(UNJUDGED):
                    raise LibertyError(f"pin {name}: a {kind} arc against {related}, which the reset bound "
                                       f"leaves no room for")
                if kind not in RAISED:
                    continue
                tables = [child for child in timing["children"]
                          if child["kind"] in ("rise_constraint", "fall_constraint") and child["values"]]
                for table in tables:
                    first, last, written, low, high = raise_table(table, templates, insertion, related,
                                                                  RAISED[kind], lines)
                    changes.append((first, last, written))
                    report.append(f"{name} {kind} {table['kind']} against {related}: +{low:.2f} to +{high:.2f} ps")
                    raised += 1
                if tables:
                    note = (f"{' ' * 8}/* raised by max_clock_tree_path of {related}, "
                            f"as the reset bound ignores clock latency */")
                    changes.append((timing["first"] + 1, timing["first"], [note]))
            if not raised:
                raise LibertyError(f"pin {name}: no setup or recovery arc to raise")
    for first, last, written in sorted(changes, key=lambda change: change[0], reverse=True):
        lines[first:last + 1] = written
    return report


def main():
    parser = argparse.ArgumentParser(description="Raise the reset arcs of a Liberty view by clock insertion")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pins", required=True, help="reset pin names or patterns, space separated")
    args = parser.parse_args()
    with open(args.liberty) as handle:
        lines = handle.read().splitlines()
    try:
        report = rewrite(lines, args.pins.split())
    except LibertyError as error:
        print(f"FAIL  {args.liberty}: {error}")
        return 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in report:
        print(f"raised {line}")
    print(f"written {args.out}: {len(report)} reset tables raised")
    return 0


if __name__ == "__main__":
    sys.exit(main())
