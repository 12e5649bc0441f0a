#!/usr/bin/env python3
# ============================================================================
# check_handoff.py
# Checks the hand-off views against the signed-off layouts
# ============================================================================

import argparse
import json
import os
import re
import sys

SDC_COMMANDS = {
    "create_clock", "create_generated_clock", "current_design", "group_path", "set_case_analysis",
    "set_clock_gating_check", "set_clock_groups", "set_clock_latency", "set_clock_sense",
    "set_clock_transition", "set_clock_uncertainty", "set_disable_timing", "set_driving_cell",
    "set_false_path", "set_fanout_load", "set_input_delay", "set_input_transition", "set_load",
    "set_max_capacitance", "set_max_delay", "set_max_fanout", "set_max_transition", "set_min_delay",
    "set_multicycle_path", "set_output_delay", "set_propagated_clock", "set_sense", "set_timing_derate",
}
SIGNOFF_CLASSES = ("setup", "output_setup", "recovery", "hold", "output_hold", "removal")
CHECK_SIDE = {"setup": "max", "hold": "min"}


class CheckError(Exception):
    pass


def read_lines(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path}: No such file")
    with open(path) as handle:
        return handle.read().splitlines()


def fields_of(line):
    return dict(item.split("=", 1) for item in line.split()[1:] if "=" in item)


def boundary_key(fields):
    """Copy, pin class and check of a boundary line. Reset pins go by name and capture clock."""
    direction = fields["direction"]
    if "pin" in fields:
        direction += f" {fields['pin']}"
    if "clock" in fields:
        direction += f" against {fields['clock']}"
    return fields["copy"], direction, fields["check"]


def number(text, where):
    try:
        return float(text)
    except (TypeError, ValueError):
        raise CheckError(f"{where}: no number in '{text}'")


# ----------------------------------------------------------------------------
# Session reports
# ----------------------------------------------------------------------------
REPORT_LINE = re.compile(r"^(run|section|class|group|ends|boundary|pair|end)( |$)")


def read_session(path):
    lines = read_lines(path)
    if not lines or not lines[0].startswith("run "):
        raise CheckError(f"{path}: no run line")
    if lines[-1] != "end":
        raise CheckError(f"{path}: no end line, the report is cut short")
    session = {"run": fields_of(lines[0]), "class": {}, "group": {}, "boundary": {}, "ends": {}, "pair": {}}
    for number_, line in enumerate(lines[1:-1], start=2):
        if not REPORT_LINE.match(line):
            raise CheckError(f"{path}:{number_}: unparsed line: {line}")
        kind = line.split()[0]
        fields = fields_of(line)
        where = f"{path}:{number_}"
        if kind in ("class", "group"):
            session[kind][(fields["side"], fields["name"])] = number(fields.get("slack"), where)
        elif kind == "ends":
            session["ends"][fields["side"]] = int(fields["count"])
        elif kind == "boundary":
            key = boundary_key(fields)
            session["boundary"][key] = None if fields.get("paths") == "0" else number(fields.get("slack"), where)
        elif kind == "pair":
            key = (fields["from"], fields["to"], fields["check"])
            session["pair"][key] = None if fields.get("paths") == "0" else number(fields.get("slack"), where)
    if "section pairs" not in lines:
        raise CheckError(f"{path}: no section pairs")
    for side in ("max", "min"):
        if not session["ends"].get(side):
            raise CheckError(f"{path}: no {side} endpoints were timed")
    return session


def check_log(path, allowed):
    problems = []
    for number_, line in enumerate(read_lines(path), start=1):
        if not re.search(r"\b(warning|error)\b", line, re.IGNORECASE):
            continue
        if any(code and code in line for code in allowed):
            continue
        problems.append(f"{path}:{number_}: {line.strip()}")
    return problems


# ----------------------------------------------------------------------------
# Sign-off's figures
# ----------------------------------------------------------------------------
def rounding(decimals):
    """Half the last printed digit of a figure in ns, in ps."""
    return 0.5 * 10 ** -len(decimals or "") * 1000.0


def signoff_classes(signoff, mode, corner):
    path = os.path.join(signoff, "report.json")
    if not os.path.isfile(path):
        raise CheckError(f"{path}: No such file")
    with open(path) as handle:
        report = json.load(handle)
    try:
        items = report["checks"]["slack"]["items"]
    except (KeyError, TypeError):
        raise CheckError(f"{path}: no slack items")
    found = {}
    for item in items:
        parts = item.get("name", "").split("/")
        if len(parts) != 3 or parts[1] != mode or parts[2] != corner:
            continue
        match = re.match(r"^\s*(-?[0-9]+(?:\.([0-9]+))?) ns", item.get("text", ""))
        if not match:
            raise CheckError(f"{path}: slack item {item.get('name')} has no figure")
        found[parts[0]] = (float(match.group(1)) * 1000.0, rounding(match.group(2)))
    if not found:
        raise CheckError(f"{path}: no slack items for {mode} {corner}")
    return found


def signoff_groups(signoff, mode, corner):
    groups = {}
    for check, side in CHECK_SIDE.items():
        path = os.path.join(signoff, "timing", mode, corner, f"{check}.rpt")
        group = None
        for line in read_lines(path):
            if line.startswith("Path Group:"):
                group = line.split(":", 1)[1].strip().replace(" ", "_")
                continue
            match = re.match(r"^\s*(-?[0-9]+(?:\.([0-9]+))?)\s+slack \((MET|VIOLATED)\)", line)
            if match:
                if group is None:
                    raise CheckError(f"{path}: a slack before any path group")
                key = (side, group)
                slack = float(match.group(1)) * 1000.0
                if key not in groups or slack < groups[key][0]:
                    groups[key] = (slack, rounding(match.group(2)))
                group = None
        if not any(key[0] == side for key in groups):
            raise CheckError(f"{path}: no path group found")
    return groups


def check_plain(path):
    """Every statement of the file is an SDC command: no source, variable or control flow."""
    problems = []
    continued = False
    for number_, line in enumerate(read_lines(path), start=1):
        text = line.strip()
        if continued:
            continued = text.endswith("\\")
            continue
        continued = text.endswith("\\")
        if not text or text.startswith("#"):
            continue
        command = text.split()[0]
        if command not in SDC_COMMANDS or "env(" in text or "[expr" in text:
            problems.append(f"{path}:{number_}: not a plain SDC statement: {text[:80]}")
    return problems


def check_timing(args):
    failures = check_plain(args.sdc) if args.sdc else []
    failures += check_log(args.log, args.allow_warnings.split())
    try:
        session = read_session(args.report)
    except CheckError as error:
        return failures + [str(error)]
    classes = signoff_classes(args.signoff, args.mode, args.corner)
    groups = signoff_groups(args.signoff, args.mode, args.corner)
    run = f"{session['run'].get('design')} {args.mode} {args.corner}"

    for name, (reference, rounded) in classes.items():
        if name not in SIGNOFF_CLASSES:
            print(f"note  {run}: class {name} is not compared (sign-off's own method)")
            continue
        side = "max" if name in ("setup", "output_setup", "recovery") else "min"
        ours = session["class"].get((side, name))
        if ours is None:
            failures.append(f"{run}: class {name}: no path, sign-off {reference:.3f} ps")
            continue
        line = f"class {name}: {ours:.3f} ps, sign-off {reference:.3f} ps"
        if abs(ours - reference) > rounded + args.tolerance:
            failures.append(f"{run}: {line}, differs by {ours - reference:+.3f} ps")
        else:
            print(f"PASS  {run}: {line}")
    for (side, name) in session["class"]:
        if name not in classes:
            failures.append(f"{run}: class {name} ({side}) has paths that sign-off did not report")

    for (side, name), (reference, rounded) in groups.items():
        ours = session["group"].get((side, name))
        check = "setup" if side == "max" else "hold"
        if ours is None:
            failures.append(f"{run}: {check} group {name}: no path, sign-off {reference:.3f} ps")
            continue
        line = f"{check} group {name}: {ours:.3f} ps, sign-off {reference:.3f} ps"
        if abs(ours - reference) > rounded + args.tolerance:
            failures.append(f"{run}: {line}, differs by {ours - reference:+.3f} ps")
        else:
            print(f"PASS  {run}: {line}")
    for (side, name) in session["group"]:
        if (side, name) not in groups:
            check = "setup" if side == "max" else "hold"
            failures.append(f"{run}: {check} group {name} is not in sign-off's report")
    return failures


# ----------------------------------------------------------------------------
# Partition views against flat timing
# ----------------------------------------------------------------------------
def read_flat(path):
    lines = read_lines(path)
    if not lines or not lines[0].startswith("run ") or lines[-1] != "end":
        raise CheckError(f"{path}: not a whole flat timing report")
    worst = {}
    unannotated = None
    for line in lines:
        fields = fields_of(line)
        if line.startswith("slack check="):
            worst[fields["check"]] = number(fields.get("worst"), path)
        elif line.startswith("annotation "):
            unannotated = int(fields["unannotated"])
    if set(worst) != {"setup", "hold"} or unannotated is None:
        raise CheckError(f"{path}: no worst slack or no annotation line")
    if unannotated:
        raise CheckError(f"{path}: {unannotated} drivers without parasitics")
    return worst, fields_of(lines[0])


def read_boundary(path):
    lines = read_lines(path)
    if not lines or not lines[0].startswith("run ") or lines[-1] != "end":
        raise CheckError(f"{path}: no run line or no end line, the report is cut short")
    boundary = {}
    for line in lines:
        if not line.startswith("boundary "):
            continue
        fields = fields_of(line)
        key = boundary_key(fields)
        if key in boundary:
            raise CheckError(f"{path}: {' '.join(key)} is reported twice")
        boundary[key] = None if fields.get("paths") == "0" else number(fields.get("slack"), path)
    if not boundary:
        raise CheckError(f"{path}: no boundary section")
    return boundary, fields_of(lines[0])


def check_views(args):
    failures = []
    session = read_session(args.views)
    flat_worst, flat_run = read_flat(args.flat)
    flat_boundary, boundary_run = read_boundary(args.flat_boundary)
    ours_boundary, _ = read_boundary(args.views)
    run = f"{flat_run.get('mode')} {flat_run.get('corner')}"
    runs = {(item.get("mode"), item.get("corner")) for item in (session["run"], flat_run, boundary_run)}
    if len(runs) != 1:
        raise CheckError(f"{args.views}, {args.flat} and {args.flat_boundary} are not of one mode and corner")

    for check, side in CHECK_SIDE.items():
        ours = min(slack for (end_side, _), slack in session["class"].items() if end_side == side)
        print(f"note  {run}: worst {check} {ours:.2f} ps on the partition's views, {flat_worst[check]:.2f} ps flat")

    spread = {}
    for key in sorted(set(ours_boundary) - set(flat_boundary)):
        failures.append(f"{run}: {' '.join(key)}: in the view's report only")
    for key, flat in sorted(flat_boundary.items()):
        copy, direction, check = key
        if key not in ours_boundary:
            failures.append(f"{run}: {copy} {direction} {check}: not in the view's report")
            continue
        ours = ours_boundary[key]
        if (ours is None) != (flat is None):
            failures.append(f"{run}: {copy} {direction} {check}: paths on one side only")
            continue
        if ours is None:
            continue
        gap = ours - flat
        spread.setdefault((re.sub(r"\bclk_core\d+\b", "clk_core", direction), check), []).append(gap)
        if gap > args.limit:
            failures.append(f"{run}: {copy} {direction} {check}: {ours:.2f} ps through the view, "
                            f"{flat:.2f} ps flat, {gap:.2f} ps better than flat (limit {args.limit} ps)")
    if not spread:
        raise CheckError(f"{args.flat_boundary}: no boundary path on both sides")
    for (direction, check), gaps in sorted(spread.items()):
        span = f"view less flat {min(gaps):+.2f} to {max(gaps):+.2f} ps over {len(gaps)} copies"
        verdict = "PASS" if max(gaps) <= args.limit else "FAIL"
        print(f"{verdict}  {run}: {direction} {check}: {span}")
    return failures


# ----------------------------------------------------------------------------
# A level's Liberty alone against flat timing at its reset ports
# ----------------------------------------------------------------------------
def read_resets(path):
    lines = read_lines(path)
    if not lines or not lines[0].startswith("run ") or lines[-1] != "end":
        raise CheckError(f"{path}: no run line or no end line, the report is cut short")
    if "section resets" not in lines:
        raise CheckError(f"{path}: no section resets")
    resets = {}
    for line in lines:
        if line.startswith("reset "):
            fields = fields_of(line)
            key = (fields["port"], fields["clock"])
            if key in resets:
                raise CheckError(f"{path}: reset {key[0]} against {key[1]} is reported twice")
            resets[key] = number(fields.get("slack"), path)
    if not resets:
        raise CheckError(f"{path}: no reset path")
    return resets, fields_of(lines[0])


def reset_bounds(path):
    """The set_max_delay -ignore_clock_latency bound of each port that such a statement names whole."""
    bounds = {}
    for statement in statements_of(path):
        words = statement.split()
        if not words or words[0] != "set_max_delay" or "-ignore_clock_latency" not in words:
            continue
        if "-to" in words or "-through" in words:
            continue
        value = number(words[-1], path)
        for port in re.findall(r"get_ports \{?([^}\]\s]+)\}?", statement):
            if port in bounds and bounds[port] != value:
                raise CheckError(f"{path}: {port} has the reset bounds {bounds[port]:g} and {value:g} ps")
            bounds[port] = value
    if not bounds:
        raise CheckError(f"{path}: no set_max_delay -ignore_clock_latency from a port")
    return bounds


def statements_of(path):
    joined = []
    current = ""
    for line in read_lines(path):
        if line.strip().startswith("#"):
            continue
        current += " " + line.rstrip().rstrip("\\")
        if not line.rstrip().endswith("\\"):
            joined.append(current.strip())
            current = ""
    if current.strip():
        joined.append(current.strip())
    return joined


def check_resets(args):
    failures = []
    view, view_run = read_resets(args.view)
    flat, flat_run = read_resets(args.flat_boundary)
    bounds = reset_bounds(args.sdc)
    run = f"{flat_run.get('mode')} {flat_run.get('corner')}"
    if view_run.get("corner") != flat_run.get("corner"):
        raise CheckError(f"{args.view} and {args.flat_boundary} are not of one corner")
    if view_run.get("bound") != "0":
        raise CheckError(f"{args.view}: the view was not timed against a zero bound")
    for key in sorted(set(view) - set(flat)):
        failures.append(f"{run}: port {key[0]} against {key[1]}: in the view's report only")
    for (port, clock), flat_slack in sorted(flat.items()):
        label = f"port {port} against {clock} setup"
        if (port, clock) not in view:
            failures.append(f"{run}: {label}: not in the view's report")
            continue
        if port not in bounds:
            failures.append(f"{run}: {label}: {args.sdc} gives {port} no reset bound")
            continue
        ours = view[(port, clock)] + bounds[port]
        gap = ours - flat_slack
        line = (f"{run}: {label}: {ours:.2f} ps on the view, {flat_slack:.2f} ps flat, "
                f"view less flat {gap:+.2f} ps (limit {args.limit} ps)")
        if gap > args.limit:
            failures.append(line)
        else:
            print(f"PASS  {line}")
    return failures


# ----------------------------------------------------------------------------
# Abstract LEF against DEF
# ----------------------------------------------------------------------------
def read_lef_pins(path, macro):
    pins = {}
    size = None
    inside = False
    pin = layer = None
    for line in read_lines(path):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == macro
            continue
        if not inside:
            continue
        if words[0] == "SIZE":
            size = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = set()
        elif words[0] == "LAYER" and pin:
            layer = words[1]
        elif words[0] == "RECT" and pin:
            x1, y1, x2, y2 = (round(float(value) * 1000) for value in words[1:5])
            pins[pin].add((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "END" and len(words) > 1 and words[1] == macro:
            break
    if size is None:
        raise CheckError(f"{path}: no MACRO {macro} with a SIZE")
    return size, pins


def oriented(orient, x, y):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orient]


def read_def_pins(path):
    text = "\n".join(read_lines(path))
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    if not units or not die or not section:
        raise CheckError(f"{path}: no UNITS, DIEAREA or PINS section")
    scale = 1000 / int(units.group(1))
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    pins = {}
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1]
        shapes = pins.setdefault(name, set())
        pending = []
        position = 0
        while position < len(words):
            word = words[position]
            if word == "LAYER":
                layer = words[position + 1]
                numbers = [int(value) for value in words[position + 2:position + 12] if re.fullmatch(r"-?\d+", value)]
                pending.append((layer, numbers[:4]))
            elif word in ("PLACED", "FIXED", "COVER"):
                x, y = int(words[position + 2]), int(words[position + 3])
                orient = words[position + 5]
                for layer, (a, b, c, d) in pending:
                    ax, ay = oriented(orient, a, b)
                    cx, cy = oriented(orient, c, d)
                    rect = [x + ax - x0, y + ay - y0, x + cx - x0, y + cy - y0]
                    rect = [round(value * scale) for value in rect]
                    shapes.add((layer, min(rect[0], rect[2]), min(rect[1], rect[3]),
                                max(rect[0], rect[2]), max(rect[1], rect[3])))
                pending = []
            position += 1
        if pending:
            raise CheckError(f"{path}: pin {name} has shapes without a placement")
    return (round((x1 - x0) * scale), round((y1 - y0) * scale)), pins


def check_pins(args):
    failures = []
    lef_size, lef_pins = read_lef_pins(args.lef, args.macro)
    def_size, def_pins = read_def_pins(args.defn)
    if lef_size != def_size:
        failures.append(f"{args.macro}: LEF size {lef_size} nm against DEF die {def_size} nm")
    for name in sorted(set(def_pins) - set(lef_pins)):
        failures.append(f"{args.macro}: pin {name} is in the DEF only")
    for name in sorted(set(lef_pins) - set(def_pins)):
        failures.append(f"{args.macro}: pin {name} is in the LEF only")
    compared = 0
    for name in sorted(set(lef_pins) & set(def_pins)):
        if lef_pins[name] != def_pins[name]:
            only_def = sorted(def_pins[name] - lef_pins[name])[:2]
            only_lef = sorted(lef_pins[name] - def_pins[name])[:2]
            failures.append(f"{args.macro}: pin {name}: rectangles differ, DEF {only_def}, LEF {only_lef}")
        compared += 1
    layers = sorted({shape[0] for shapes in lef_pins.values() for shape in shapes})
    shapes = sum(len(shapes) for shapes in lef_pins.values())
    if not failures:
        print(f"PASS  {args.macro}: {compared} pins, {shapes} rectangles on {' '.join(layers)} as in the DEF, "
              f"size {lef_size[0] / 1000} x {lef_size[1] / 1000} um")
    return failures


# ----------------------------------------------------------------------------
# Merged GDS
# ----------------------------------------------------------------------------
def read_layer_map(path):
    text = "\n".join(read_lines(path))
    names = {}
    for block in re.findall(r"<layer-map>layer_map\((.*?)\)</layer-map>", text):
        for name, layer, datatype in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", block):
            names[(int(layer), int(datatype))] = name
    if not names:
        raise CheckError(f"{path}: no layer map")
    return names


def def_components(path, master):
    text = "\n".join(read_lines(path))
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    placed = {}
    for name, x, y, orient in re.findall(
            r"- (\S+) " + re.escape(master) + r"\s.*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text):
        placed[name] = (int(x) / units, int(y) / units, orient)
    return placed


def layer_counts(layout, cell):
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        total = 0
        iterator = cell.begin_shapes_rec(index)
        while not iterator.at_end():
            total += 1
            iterator.next()
        if total:
            counts[(info.layer, info.datatype)] = total
    return counts


def region_of(layout, cell, layer, kdb):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == layer:
            return kdb.Region(cell.begin_shapes_rec(index))
    return kdb.Region()


def def_regions(path):
    text = "\n".join(read_lines(path))
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"\nREGIONS \d+ ;(.*?)\nEND REGIONS", text, re.S)
    boxes = set()
    if section:
        for box in re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section.group(1)):
            boxes.add(tuple(round(int(value) / units, 3) for value in box))
    return boxes


def check_gds(args):
    try:
        import klayout.db as kdb
    except ImportError:
        raise CheckError("the klayout module cannot be imported")
    failures = []
    for path in [args.gds, args.partition_gds] + args.source:
        if not os.path.isfile(path):
            raise CheckError(f"{path}: No such file")
    merged = kdb.Layout()
    merged.read(args.gds)
    tops = [cell.name for cell in merged.top_cells()]
    if tops != [args.top]:
        raise CheckError(f"{args.gds}: top cell {tops}, not [{args.top}]")
    top = merged.cell(args.top)
    partition = merged.cell(args.partition)
    if partition is None:
        raise CheckError(f"{args.gds}: no cell {args.partition}")

    # Copies against the top's DEF
    before = len(failures)
    copies = args.copies.split()
    placed = def_components(args.defn, args.partition)
    if sorted(placed) != sorted(copies):
        failures.append(f"{args.defn}: {args.partition} copies {sorted(placed)}, not {copies}")
    _, partition_pins = read_def_pins(args.partition_def)
    size = read_def_pins(args.partition_def)[0]
    width, height = size[0] / 1000, size[1] / 1000
    boxes = []
    for instance in top.each_inst():
        if instance.cell.name == args.partition:
            box = instance.dbbox()
            boxes.append((round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3)))
    expected = []
    for name, (x, y, orient) in placed.items():
        flipped = orient in ("E", "W", "FE", "FW")
        expected.append((round(x, 3), round(y, 3), round(x + (height if flipped else width), 3),
                         round(y + (width if flipped else height), 3)))
    if sorted(boxes) != sorted(expected):
        failures.append(f"{args.gds}: {args.partition} placed at {sorted(boxes)[:2]}..., "
                        f"the DEF has {sorted(expected)[:2]}...")
    outline = partition.dbbox()
    if (round(outline.width(), 3), round(outline.height(), 3)) != (width, height):
        failures.append(f"{args.gds}: {args.partition} is {outline.width()} x {outline.height()} um, "
                        f"its DEF {width} x {height} um")

    if len(failures) == before:
        print(f"PASS  {args.gds}: top cell {args.top}, {len(boxes)} copies of {args.partition} "
              f"({width} x {height} um) where the DEF places them")

    # The partition as merged against its own GDS. A merge that reads the
    # partition's GDS whole joins library cells of one name, which then hold
    # their shapes twice, so the shape count must match as well.
    alone = kdb.Layout()
    alone.read(args.partition_gds)
    own = alone.cell(args.partition)
    if own is None:
        raise CheckError(f"{args.partition_gds}: no cell {args.partition}")
    own_counts = layer_counts(alone, own)
    merged_counts = layer_counts(merged, partition)
    differ = []
    for layer in sorted(set(own_counts) | set(merged_counts)):
        ours = region_of(merged, partition, layer, kdb)
        theirs = region_of(alone, own, layer, kdb)
        if not (ours ^ theirs).is_empty():
            differ.append(f"{layer[0]}/{layer[1]}")
    if differ:
        failures.append(f"{args.gds}: {args.partition} differs from its own GDS on layers {' '.join(differ)}")
    doubled = sorted(layer for layer in own_counts if merged_counts.get(layer, 0) > own_counts[layer])
    own_instances = sorted((inst.cell.name, str(inst.trans)) for inst in own.each_inst())
    merged_instances = sorted((inst.cell.name, str(inst.trans)) for inst in partition.each_inst())
    if own_instances != merged_instances:
        failures.append(f"{args.gds}: {args.partition} places other cells than its own GDS")
    if not differ and own_instances == merged_instances:
        print(f"PASS  {args.partition} as merged has the geometry and placements of its own GDS on "
              f"{len(own_counts)} layers")
    if doubled:
        failures.append(f"{args.gds}: {args.partition} as merged holds more shapes than its own GDS on "
                        f"{len(doubled)} layers ({sum(merged_counts[layer] for layer in doubled)} against "
                        f"{sum(own_counts[layer] for layer in doubled)}), so library cells hold their shapes twice")

    # Layers against the layer map and the source libraries
    before = len(failures)
    names = read_layer_map(args.layer_map)
    known = set(names)
    for path in args.source + [args.partition_gds]:
        source = kdb.Layout()
        source.read(path)
        known |= {(info.layer, info.datatype) for info in source.layer_infos()}
    used = {(info.layer, info.datatype) for info in merged.layer_infos()}
    unknown = sorted(used - known)
    own_unknown = sorted(set(own_counts) - known)
    if own_unknown:
        failures.append(f"{args.partition_gds}: layers {own_unknown} are neither in the layer map nor in a source library")
    regions = def_regions(args.defn)
    for layer in unknown:
        boxes = set()
        for index in merged.layer_indexes():
            info = merged.get_info(index)
            if (info.layer, info.datatype) == layer:
                for shape in top.shapes(index).each():
                    box = shape.dbbox()
                    boxes.add((round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3)))
        cause = (f", and holds exactly the {len(regions)} placement regions of the DEF"
                 if boxes and boxes == regions else "")
        failures.append(f"{args.gds}: layer {layer[0]}/{layer[1]} is neither in the layer map nor in a source library{cause}")
    missing = sorted(set(own_counts) - used)
    if missing:
        failures.append(f"{args.gds}: the partition's layers {missing} are missing")
    mapped = sorted(names[layer] for layer in used if layer in names)
    if len(failures) == before:
        print(f"PASS  {len(used)} layers, each in the layer map or a source library; "
              f"mapped: {' '.join(mapped)}")

    if args.reference:
        failures += compare_reference(merged, args.reference, known, kdb)
    return failures


def shape_layers(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index
            for index in layout.layer_indexes()}


def compare_reference(merged, path, known, kdb):
    """Cell by cell against the flow's own stream: equal geometry on every layer of the kit."""
    if not os.path.isfile(path):
        raise CheckError(f"{path}: No such file")
    reference = kdb.Layout()
    reference.read(path)
    ours_layers, their_layers = shape_layers(merged), shape_layers(reference)
    ours_cells = {cell.name for cell in merged.each_cell()}
    their_cells = {cell.name for cell in reference.each_cell()}
    failures = []
    if ours_cells != their_cells:
        failures.append(f"{path}: cells differ, only here {sorted(their_cells - ours_cells)[:3]}, "
                        f"only in the hand-off {sorted(ours_cells - their_cells)[:3]}")
    left_out = {}
    for name in sorted(ours_cells & their_cells):
        ours, theirs = merged.cell(name), reference.cell(name)
        for layer in sorted(set(ours_layers) | set(their_layers)):
            region_ours = kdb.Region(ours.shapes(ours_layers[layer])) if layer in ours_layers else kdb.Region()
            region_theirs = kdb.Region(theirs.shapes(their_layers[layer])) if layer in their_layers else kdb.Region()
            if (region_ours ^ region_theirs).is_empty():
                continue
            if layer not in known and region_ours.is_empty():
                left_out[layer] = left_out.get(layer, 0) + region_theirs.count()
                continue
            failures.append(f"{path}: cell {name} differs on layer {layer[0]}/{layer[1]}")
        placements_ours = sorted((inst.cell.name, str(inst.trans)) for inst in ours.each_inst())
        placements_theirs = sorted((inst.cell.name, str(inst.trans)) for inst in theirs.each_inst())
        if placements_ours != placements_theirs:
            failures.append(f"{path}: cell {name} places other cells")
    if not failures:
        dropped = ", ".join(f"{layer[0]}/{layer[1]} ({count} shapes)" for layer, count in sorted(left_out.items()))
        print(f"PASS  {len(ours_cells)} cells with the geometry and placements of {os.path.basename(path)} "
              f"on every layer of the kit; left out: {dropped or 'nothing'}")
    return failures


# ----------------------------------------------------------------------------
# Files that must equal the signed-off ones
# ----------------------------------------------------------------------------
WRITER_LINE = re.compile(r"^\s*(date|revision)\s*:")


def check_same(args):
    failures = []
    for ours, theirs in args.pair:
        left = [line for line in read_lines(ours) if not WRITER_LINE.match(line)]
        right = [line for line in read_lines(theirs) if not WRITER_LINE.match(line)]
        for index, (a, b) in enumerate(zip(left, right), start=1):
            if a != b:
                failures.append(f"{ours} and {theirs} differ at line {index}: '{a.strip()[:60]}' against '{b.strip()[:60]}'")
                break
        else:
            if len(left) != len(right):
                failures.append(f"{ours} has {len(left)} lines, {theirs} {len(right)}")
            else:
                folder = os.path.basename(os.path.dirname(os.path.abspath(ours)))
                print(f"PASS  {folder}/{os.path.basename(ours)}: {len(left)} lines as in {theirs}")
    return failures


# ----------------------------------------------------------------------------
# Clock skew at the block pins
# ----------------------------------------------------------------------------
# A late clk_coreN at the block pins costs clk_core to clk_swc setup and
# clk_swc to clk_core hold, and an early one the other two.
SKEW_SIDES = {"late": (("clk_core", "clk_swc", "setup"), ("clk_swc", "clk_core", "hold")),
              "early": (("clk_core", "clk_swc", "hold"), ("clk_swc", "clk_core", "setup"))}


def corner_files(items, what):
    files = {}
    for item in items:
        if "=" not in item:
            raise CheckError(f"{what} '{item}' is not CORNER=FILE")
        corner, path = item.split("=", 1)
        files[corner] = path
    return files


def partition_pairs(path):
    session = read_session(path)
    pairs = {}
    for (start, end, check), slack in session["pair"].items():
        if slack is None:
            raise CheckError(f"{path}: no {check} path from {start} to {end}")
        pairs[(start, end, check)] = slack
    for key in (key for keys in SKEW_SIDES.values() for key in keys):
        if key not in pairs:
            raise CheckError(f"{path}: no pair line from {key[0]} to {key[1]} for {key[2]}")
    return pairs


def flat_pairs(path):
    lines = read_lines(path)
    if not lines or not lines[0].startswith("run ") or lines[-1] != "end":
        raise CheckError(f"{path}: not a whole flat timing report")
    if "section interclock" not in lines:
        raise CheckError(f"{path}: no section interclock")
    pairs = {}
    for line in lines:
        if not line.startswith("interclock "):
            continue
        fields = fields_of(line)
        if fields.get("paths") == "0" or fields.get("rank") != "1":
            continue
        key = (fields["from"], fields["to"], fields["check"])
        slack = number(fields.get("slack"), path)
        if key not in pairs or slack < pairs[key][0]:
            pairs[key] = (slack, fields["copy"])
    for key in (key for keys in SKEW_SIDES.values() for key in keys):
        if key not in pairs:
            raise CheckError(f"{path}: no interclock path from {key[0]} to {key[1]} for {key[2]}")
    return pairs


def top_pairs(path):
    """Paths between clk_swc and the clk_coreN at the partition pins, the copies taken together."""
    session = read_session(path)
    pairs = {}
    for (start, end, check), slack in session["pair"].items():
        key = (re.sub(r"^clk_core\d+$", "clk_core", start), re.sub(r"^clk_core\d+$", "clk_core", end), check)
        if slack is not None and (key not in pairs or slack < pairs[key]):
            pairs[key] = slack
    if not session["pair"]:
        raise CheckError(f"{path}: no pair line")
    return pairs


PAIR_ORDER = (("clk_core", "clk_swc", "setup"), ("clk_core", "clk_swc", "hold"),
              ("clk_swc", "clk_core", "setup"), ("clk_swc", "clk_core", "hold"))


def check_skew(args):
    partitions = corner_files(args.partition, "--partition")
    flats = corner_files(args.flat, "--flat")
    tops = corner_files(args.top, "--top")
    if not set(partitions) == set(flats) == set(tops):
        raise CheckError("the partition, top and flat reports are not of the same corners")
    allowed = {}
    print("note  corner  source     core>swc setup  core>swc hold  swc>core setup  swc>core hold")
    for corner in partitions:
        ours = partition_pairs(partitions[corner])
        flat = {key: value[0] for key, value in flat_pairs(flats[corner]).items()}
        top = top_pairs(tops[corner])
        for source, pairs in (("partition", ours), ("top", top), ("flat", flat)):
            figures = [f"{pairs[key]:14.2f}" if key in pairs else f"{'none':>14}" for key in PAIR_ORDER]
            print(f"note  {corner:6}  {source:9}  " + "  ".join(figures))
            for side, keys in SKEW_SIDES.items():
                present = [pairs[key] for key in keys if key in pairs]
                if not present:
                    continue
                worst = min(present)
                if side not in allowed or worst < allowed[side][0]:
                    allowed[side] = (worst, f"{source} {corner}")
    if set(allowed) != set(SKEW_SIDES):
        raise CheckError("no crossing path bounds the skew on one side")
    failures = []
    for side, (worst, where) in sorted(allowed.items()):
        line = f"clk_coreN {side} against clk_swc at the block pins: margin {worst:.2f} ps ({where})"
        if worst < args.stated:
            failures.append(f"{line}, stated {args.stated:g} ps is over the margin")
        else:
            print(f"PASS  {line}, stated {args.stated:g} ps")
    return failures


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    timing = commands.add_parser("timing")
    timing.add_argument("--report", required=True)
    timing.add_argument("--log", required=True)
    timing.add_argument("--signoff", required=True)
    timing.add_argument("--mode", required=True)
    timing.add_argument("--corner", required=True)
    timing.add_argument("--tolerance", type=float, default=0.01)
    timing.add_argument("--allow-warnings", default="")
    timing.add_argument("--sdc", default="")

    views = commands.add_parser("views")
    views.add_argument("--views", required=True)
    views.add_argument("--flat", required=True)
    views.add_argument("--flat-boundary", required=True)
    views.add_argument("--limit", type=float, required=True)

    pins = commands.add_parser("pins")
    pins.add_argument("--lef", required=True)
    pins.add_argument("--def", dest="defn", required=True)
    pins.add_argument("--macro", required=True)

    gds = commands.add_parser("gds")
    gds.add_argument("--gds", required=True)
    gds.add_argument("--top", required=True)
    gds.add_argument("--def", dest="defn", required=True)
    gds.add_argument("--partition-gds", required=True)
    gds.add_argument("--partition-def", required=True)
    gds.add_argument("--partition", required=True)
    gds.add_argument("--copies", required=True)
    gds.add_argument("--layer-map", required=True)
    gds.add_argument("--source", action="append", default=[])
    gds.add_argument("--reference", default="")

    resets = commands.add_parser("resets")
    resets.add_argument("--view", required=True)
    resets.add_argument("--flat-boundary", required=True)
    resets.add_argument("--sdc", required=True)
    resets.add_argument("--limit", type=float, required=True)

    same = commands.add_parser("same")
    same.add_argument("--pair", nargs=2, action="append", required=True, metavar=("OURS", "THEIRS"))

    skew = commands.add_parser("skew")
    skew.add_argument("--partition", action="append", required=True, metavar="CORNER=REPORT")
    skew.add_argument("--flat", action="append", required=True, metavar="CORNER=REPORT")
    skew.add_argument("--top", action="append", required=True, metavar="CORNER=REPORT")
    skew.add_argument("--stated", type=float, required=True)

    args = parser.parse_args()
    check = {"timing": check_timing, "views": check_views, "resets": check_resets, "pins": check_pins,
             "gds": check_gds, "same": check_same, "skew": check_skew}[args.command]
    try:
        failures = check(args)
    except CheckError as error:
        print(f"FAIL  {error}")
        return 1
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL  {args.command}: {type(error).__name__}: {error}")
        return 1
    for failure in failures:
        print(f"FAIL  {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
