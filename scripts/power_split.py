#!/usr/bin/env python3
# ============================================================================
# power_split.py
# Workload power of the top by class, access and gating
# ============================================================================

import argparse
import collections
import gzip
import json
import math
import os
import re
import sys
import tomllib

# The data-flow walk recurses once for each cell on a combinational path.
sys.setrecursionlimit(20000)

BANK_MACRO = "fakeram_256x64"
FIFO_MACRO = "fakeregfile_64x64"
PHYSICAL = ("DECAP", "FILLER", "TAPCELL")
BUFFERS = ("BUF", "HB")
INVERTERS = ("INV", "CKINV")
CLOCK_GATES = ("ICG",)
REGISTERS = ("DFF", "SDF", "DHL", "DLL")
SCALE = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0}
OUTPUT_PINS = ("Y", "GCLK", "Q", "QN", "CON", "SN")
TSV_FIELDS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


class InputError(Exception):
    pass


def opened(path):
    if not os.path.isfile(path):
        raise InputError(f"missing file {path}")
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def master(cell):
    return cell.split("_ASAP7")[0]


def kind_of(cell):
    name = master(cell)
    for kind, prefixes in (("physical", PHYSICAL), ("buffer", BUFFERS), ("inverter", INVERTERS),
                           ("clock gate", CLOCK_GATES), ("register", REGISTERS)):
        if name.startswith(prefixes):
            return kind
    return "logic"


# ----------------------------------------------------------------------------
# Sign-off outputs
# ----------------------------------------------------------------------------
def read_report(folder):
    path = os.path.join(folder, "report.json")
    with opened(path) as stream:
        try:
            report = json.load(stream)
        except json.JSONDecodeError as error:
            raise InputError(f"{path}: {error}")
    if "figures" not in report or "top" not in report:
        raise InputError(f"{path}: no figures or top")
    return report


def figure(report, name, path):
    value = report["figures"].get(name)
    if not isinstance(value, (int, float)) or isinstance(value, bool):
        raise InputError(f"{path}: figure {name} is missing")
    return float(value)


def read_instances(path):
    rows = {}
    with opened(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != TSV_FIELDS:
            raise InputError(f"{path}:1: unexpected header")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or not line.endswith("\n"):
                raise InputError(f"{path}:{number}: unparsed line: {line.strip()[:100]}")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed line: {line.strip()[:100]}")
            if any(math.isnan(value) or value < 0 for value in values):
                raise InputError(f"{path}:{number}: bad power value")
            if abs(values[0] + values[1] + values[2] - values[3]) > 1e-9 + 1e-6 * values[3]:
                raise InputError(f"{path}:{number}: total is not the sum of its parts")
            if fields[0] in rows:
                raise InputError(f"{path}:{number}: {fields[0]} listed twice")
            rows[fields[0]] = (fields[1], values)
    if not rows:
        raise InputError(f"{path}: no instances")
    return rows


SET_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
ACTIVITY_END = "foreach {objects setter}"


def read_activity(path):
    activity = {}
    ended = False
    with opened(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if line.startswith(ACTIVITY_END):
                ended = True
                break
            match = SET_LINE.match(line)
            if not match:
                raise InputError(f"{path}:{number}: unparsed line: {line[:100]}")
            try:
                density, duty = float(match.group(2)), float(match.group(3))
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed line: {line[:100]}")
            if density < 0 or not 0 <= duty <= 1:
                raise InputError(f"{path}:{number}: activity out of range")
            activity[match.group(1).replace("\\", "")] = (density, duty)
    if not ended:
        raise InputError(f"{path}: the file is cut short (no closing foreach)")
    return activity


def read_run_log(path):
    clocks = {}
    window = figures = bursts = None
    with opened(path) as stream:
        for line in stream:
            fields = line.split()
            if line.startswith("SIGNOFF clock "):
                try:
                    clocks[fields[2]] = (float(fields[3]), int(fields[4]))
                except (IndexError, ValueError):
                    raise InputError(f"{path}: unparsed line: {line.strip()}")
            elif line.startswith("workload: READ_COUNT rose by"):
                match = re.search(r"rose by (\d+) in (\d+) clk_swc cycles.*?, (\d+) bursts", line)
                if not match:
                    raise InputError(f"{path}: unparsed line: {line.strip()}")
                window = (int(match.group(1)), int(match.group(2)))
                bursts = int(match.group(3))
            elif line.startswith("FIGURE port_reads_per_kcycle"):
                figures = float(fields[2])
    if not clocks:
        raise InputError(f"{path}: no SIGNOFF clock lines")
    return clocks, window, figures, bursts


def read_liberty_list(path):
    with opened(path) as stream:
        text = stream.read()
    match = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.M)
    if not match:
        raise InputError(f"{path}: no list of Liberty files")
    return re.findall(r'"([^"]+)"', match.group(1))


def read_macro_mw(path):
    if not os.path.isfile(path):
        raise InputError(f"missing file {path}")
    with open(path, "rb") as stream:
        try:
            limits = tomllib.load(stream)
        except tomllib.TOMLDecodeError as error:
            raise InputError(f"{path}: {error}")
    table = limits.get("power", {}).get("macro_mw")
    if not isinstance(table, dict) or not table:
        raise InputError(f"{path}: no [power] macro_mw")
    return {cell: float(value) for cell, value in table.items()}


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
TOKEN = re.compile(r'(\s+|\\)|("[^"]*")|([(){}:;,])|([^\s(){}:;,"\\]+)|(.)', re.S)
CELL_START = re.compile(r'\bcell\s*\(\s*"?([\w.]+)"?\s*\)\s*\{')


def tokens_of(text, where):
    result = []
    for match in TOKEN.finditer(text):
        if match.group(1):
            continue
        if match.group(5):
            raise InputError(f"{where}: unexpected character {match.group(5)!r}")
        result.append(match.group(2) or match.group(3) or match.group(4))
    return result


def parse_group(tokens, index, where):
    """Body of a group after its '{'; returns (group, index after '}')."""
    group = {"attrs": {}, "groups": []}
    while True:
        if index >= len(tokens):
            raise InputError(f"{where}: group not closed")
        name = tokens[index]
        if name == "}":
            return group, index + 1
        if index + 1 >= len(tokens):
            raise InputError(f"{where}: cut short after {name}")
        if tokens[index + 1] == ":":
            group["attrs"].setdefault(name, []).append(tokens[index + 2].strip('"'))
            index += 3
        elif tokens[index + 1] == "(":
            args = []
            index += 2
            while tokens[index] != ")":
                if tokens[index] != ",":
                    args.append(tokens[index].strip('"'))
                index += 1
            index += 1
            if index < len(tokens) and tokens[index] == "{":
                child, index = parse_group(tokens, index + 1, where)
                child["kind"], child["args"] = name, args
                group["groups"].append(child)
                continue
            group["attrs"].setdefault(name, []).append(args)
        else:
            raise InputError(f"{where}: unparsed Liberty near {' '.join(tokens[index:index + 4])}")
        if index < len(tokens) and tokens[index] == ";":
            index += 1


def unit_scale(text, name, unit, where):
    match = re.search(name + r'\s*:\s*"?1(\w?)' + unit + r'"?', text)
    if not match:
        raise InputError(f"{where}: no {name}")
    return SCALE[match.group(1).lower()]


class Table:
    def __init__(self, group, where):
        values = [float(value) for row in group["attrs"].get("values", [[]])[0] for value in row.split(",")]
        index = group["attrs"].get("index_1")
        if "index_2" in group["attrs"] or not values:
            raise InputError(f"{where}: power table with two indices or no values")
        self.index = [float(value) for value in index[0][0].split(",")] if index else []
        if len(values) != max(1, len(self.index)):
            raise InputError(f"{where}: power table size")
        self.values = values

    def at(self, slew):
        if len(self.values) == 1:
            return self.values[0]
        points = self.index
        upper = 1
        while upper < len(points) - 1 and slew > points[upper]:
            upper += 1
        lower = upper - 1
        share = (slew - points[lower]) / (points[upper] - points[lower])
        return self.values[lower] + share * (self.values[upper] - self.values[lower])


class LibertyCell:
    def __init__(self, name, group, energy, time, where):
        self.name = name
        self.energy = energy
        self.time = time
        self.pins = {}
        for child in group["groups"]:
            if child["kind"] not in ("pin", "bus"):
                continue
            direction = child["attrs"].get("direction", ["?"])[0]
            powers = []
            for power in child["groups"]:
                if power["kind"] != "internal_power" or direction != "input":
                    continue
                tables = [Table(table, f"{where} {name}/{child['args'][0]}")
                          for table in power["groups"] if table["kind"] in ("rise_power", "fall_power")]
                when = power["attrs"].get("when", [None])[0]
                powers.append((when, tables))
            related = {timing["attrs"]["related_pin"][0] for timing in child["groups"]
                       if timing["kind"] == "timing" and "related_pin" in timing["attrs"]}
            self.pins[child["args"][0]] = {
                "direction": direction,
                "bus": child["kind"] == "bus",
                "clock": child["attrs"].get("clock", ["false"])[0] == "true",
                "powers": powers,
                "related": related,
            }

    def clock_pins(self):
        return [pin for pin, data in self.pins.items() if data["clock"]]


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        with opened(path) as stream:
            text = stream.read()
        starts = list(CELL_START.finditer(text))
        if not starts:
            continue
        header = re.sub(r"/\*.*?\*/", " ", text[:starts[0].start()], flags=re.S)
        if not any(match.group(1) in wanted and match.group(1) not in cells for match in starts):
            continue
        capacitance = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w)f\s*\)", header)
        if not capacitance:
            raise InputError(f"{path}: no capacitive_load_unit")
        volts = unit_scale(header, "voltage_unit", "V", path)
        energy = float(capacitance.group(1)) * SCALE[capacitance.group(2).lower()] * volts * volts
        time = unit_scale(header, "time_unit", "s", path)
        for number, match in enumerate(starts):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            end = starts[number + 1].start() if number + 1 < len(starts) else len(text)
            body = re.sub(r"/\*.*?\*/", " ", text[match.end():end], flags=re.S)
            group, _ = parse_group(tokens_of(body, path), 0, path)
            cells[name] = LibertyCell(name, group, energy, time, path)
    missing = sorted(wanted - set(cells))
    if missing:
        raise InputError(f"no Liberty for {', '.join(missing[:5])}")
    return cells


# Probability that a when condition holds, from the pins' duties, as the
# power analysis takes it (pins independent).
WHEN_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([!()*&+|']))")


def when_duty(expression, duty_of):
    tokens = []
    position = 0
    expression = expression.strip()
    while position < len(expression):
        match = WHEN_TOKEN.match(expression, position)
        if not match:
            raise InputError(f"unparsed when condition {expression!r}")
        tokens.append(match.group(1) or match.group(2))
        position = match.end()
    tokens.append(None)
    state = {"at": 0}

    def peek():
        return tokens[state["at"]]

    def take():
        state["at"] += 1
        return tokens[state["at"] - 1]

    def factor():
        token = take()
        if token == "!":
            value = 1.0 - factor()
        elif token == "(":
            value = disjunction()
            if take() != ")":
                raise InputError(f"unbalanced when condition {expression!r}")
        elif token and token[0].isalpha() or token and token[0] == "_":
            value = duty_of(token)
        else:
            raise InputError(f"unparsed when condition {expression!r}")
        while peek() == "'":
            take()
            value = 1.0 - value
        return value

    def conjunction():
        value = factor()
        while peek() in ("*", "&") or (peek() not in (None, ")", "+", "|")):
            if peek() in ("*", "&"):
                take()
            value *= factor()
        return value

    def disjunction():
        value = conjunction()
        while peek() in ("+", "|"):
            take()
            other = conjunction()
            value = value + other - value * other
        return value

    result = disjunction()
    if peek() is not None:
        raise InputError(f"unparsed when condition {expression!r}")
    return result


def pin_internal_w(cell, pin, density, duty_of, slew_s):
    """Input pin internal power in W: mean of rise and fall energy, per group."""
    total = 0.0
    for when, tables in cell.pins[pin]["powers"]:
        energy = sum(table.at(slew_s / cell.time) for table in tables) / 2.0
        weight = when_duty(when, duty_of) if when else 1.0
        total += energy * cell.energy * weight * density
    return total


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.\s*([A-Za-z_][\w$]*)\s*\(")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\b")


def split_nets(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise InputError(f"unparsed concatenation {expression[:60]}")
        return [name for part in expression[1:-1].split(",") for name in split_nets(part)]
    if not expression:
        return [None]
    if re.match(r"^\d+'[bhd]", expression):
        return [None] * int(expression.split("'")[0])
    if expression.startswith("\\"):
        return [expression[1:].strip()]
    return [expression]


def read_netlist(path):
    with opened(path) as stream:
        text = stream.read()
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    ports = {}
    aliases = {}
    modules = 0
    for statement in text.split(";"):
        body = statement.strip()
        if not body or body == "endmodule":
            continue
        if body.startswith("endmodule"):
            body = body[len("endmodule"):].strip()
            if not body:
                continue
        if body.startswith("module "):
            modules += 1
            continue
        declaration = DECLARATION.match(body)
        if declaration:
            names = re.sub(r"\[[^\]]*\]", " ", body[declaration.end():]).replace(",", " ").split()
            if declaration.group(1) != "wire":
                ports.update((name.lstrip("\\"), declaration.group(1)) for name in names)
            continue
        if body.startswith("assign "):
            left, _, right = body[len("assign "):].partition("=")
            aliases[split_nets(left)[0]] = split_nets(right)[0]
            continue
        match = INSTANCE.match(body)
        if not match:
            raise InputError(f"{path}: unparsed statement: {body[:100]}")
        cell, name, inside = match.groups()
        name = name.lstrip("\\")
        pins = {}
        starts = list(CONNECTION.finditer(inside))
        for number, start in enumerate(starts):
            end = starts[number + 1].start() if number + 1 < len(starts) else len(inside)
            chunk = inside[start.end():end].rstrip().rstrip(",").rstrip()
            if not chunk.endswith(")"):
                raise InputError(f"{path}: unparsed connection of {name}.{start.group(1)}")
            pins[start.group(1)] = split_nets(chunk[:-1])
        if name in instances:
            raise InputError(f"{path}: instance {name} twice")
        instances[name] = (cell, pins)
    if modules != 1:
        raise InputError(f"{path}: {modules} modules, one flat module expected")
    if not instances:
        raise InputError(f"{path}: no instances")
    return instances, ports, aliases


class Design:
    """Netlist with the power rows, activity and clock network of one level."""

    def __init__(self, instances, ports, aliases, clocks, activity):
        self.instances = instances
        self.ports = ports
        self.aliases = aliases
        self.activity = activity
        self.loads = collections.defaultdict(list)
        for name, (cell, pins) in instances.items():
            for pin, nets in pins.items():
                for net in nets:
                    if net is not None:
                        self.loads[aliases.get(net, net)].append((name, pin))
        self.clock_of_net = {}
        self.gated_nets = set()
        self.clock_cells = set()
        self.clock_data_loads = []
        for clock in clocks:
            if clock not in ports:
                raise InputError(f"clock {clock} is not a port of the netlist")
            self.trace(clock, clock, False)

    def trace(self, root, clock, gated):
        queue = [(root, gated)]
        while queue:
            net, gated = queue.pop()
            if net in self.clock_of_net:
                if self.clock_of_net[net] != clock:
                    raise InputError(f"net {net} carries {clock} and {self.clock_of_net[net]}")
                continue
            self.clock_of_net[net] = clock
            if gated:
                self.gated_nets.add(net)
            for name, pin in self.loads[net]:
                cell, pins = self.instances[name]
                kind = kind_of(cell)
                if pin in OUTPUT_PINS and "_ASAP7" in cell:
                    continue
                if kind in ("buffer", "inverter") and pin == "A":
                    self.clock_cells.add(name)
                    queue.extend((out, gated) for out in pins.get("Y", []) if out)
                elif kind == "clock gate" and pin == "CLK":
                    self.clock_cells.add(name)
                    queue.extend((out, True) for out in pins.get("GCLK", []) if out)
                elif (kind == "register" and pin == "CLK") or "_ASAP7" not in cell:
                    continue
                else:
                    self.clock_data_loads.append((name, pin))

    def net_of(self, name, pin):
        nets = self.instances[name][1].get(pin)
        return nets[0] if nets else None

    def pin_activity(self, name, pin, required=True):
        key = f"{name}.{pin}"
        if key in self.activity:
            return self.activity[key]
        if self.net_of(name, pin) is None:
            return (0.0, 0.0)
        if required:
            raise InputError(f"no activity for {key}")
        return None


# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------
def check_rows(rows, instances, where):
    for name, (cell, values) in rows.items():
        if name not in instances:
            if kind_of(cell) != "physical" or values[3] != 0.0:
                raise InputError(f"{where}: {name} ({cell}) has power but is not in the netlist")
        elif instances[name][0] != cell:
            raise InputError(f"{where}: {name} is {cell} in the power table, {instances[name][0]} in the netlist")
    missing = [name for name in instances if name not in rows]
    if missing:
        raise InputError(f"{where}: {len(missing)} netlist instances have no power row, e.g. {missing[0]}")


def std_class(design, name, cell):
    kind = kind_of(cell)
    if kind == "clock gate":
        return "clock gates"
    if kind in ("buffer", "inverter"):
        return "clock buffers and inverters" if name in design.clock_cells else "data-path buffers and inverters"
    if kind == "register":
        return "registers"
    return "other logic"


def register_clock(design, name, cells, slew_s):
    cell, _ = design.instances[name]
    model = cells[cell]
    clock_pins = model.clock_pins()
    if len(clock_pins) != 1:
        raise InputError(f"{cell}: {len(clock_pins)} clock pins")
    pin = clock_pins[0]
    net = design.net_of(name, pin)
    if net not in design.clock_of_net:
        raise InputError(f"register {name} is clocked by {net}, which no clock port reaches")
    density, _ = design.pin_activity(name, pin)

    def duty_of(other):
        activity = design.pin_activity(name, other)
        return activity[1]

    power = pin_internal_w(model, pin, density, duty_of, slew_s)
    outputs = [other for other, data in model.pins.items() if data["direction"] == "output"]
    toggles = [design.pin_activity(name, other, required=False) for other in outputs]
    toggles = [activity[0] for activity in toggles if activity is not None]
    if not toggles:
        raise InputError(f"register {name} has no output activity")
    return {
        "clock": design.clock_of_net[net],
        "gated": net in design.gated_nets,
        "edges": density / 2.0,
        "clock_w": power,
        "output_toggles": max(toggles),
    }


def unit_of(name):
    return name.split(".")[0] if "." in name else "(top level)"


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def table(header, rows):
    text = [[str(value) for value in row] for row in [header] + list(rows)]
    widths = [max(len(row[column]) for row in text) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    for index, row in enumerate(text):
        print("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
        if index == 0:
            print(rule)
    print(rule)
    print()


def mw(value):
    return f"{value * 1e3:.3f}"


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# ----------------------------------------------------------------------------
# Macro pins
# ----------------------------------------------------------------------------
def macro_pins(design, rows, cells, slew_s):
    """Internal power of each macro pin from Liberty and the pin's activity."""
    macros = {}
    activity = design.activity
    for name, (cell, pins) in design.instances.items():
        if cell not in (BANK_MACRO, FIFO_MACRO):
            continue
        model = cells[cell]

        def duty_of(pin, name=name):
            return design.pin_activity(name, pin)[1]

        sides = collections.defaultdict(float)
        clock_w = {}
        bus_w = 0.0
        for pin, data in model.pins.items():
            if data["direction"] != "input":
                continue
            nets = pins.get(pin, [])
            if f"{name}.{pin}" in activity:
                bits = [pin]
            else:
                width = len(nets) if len(nets) > 1 else 0
                while not width and f"{name}.{pin}[{width}]" in activity:
                    width += 1
                bits = [f"{pin}[{bit}]" for bit in range(width)] or [pin]
            if not data["clock"] and not data["related"]:
                raise InputError(f"{cell}/{pin}: no related clock")
            side = pin if data["clock"] else sorted(data["related"])[0]
            for bit in bits:
                key = f"{name}.{bit}"
                if key not in activity:
                    if nets and all(net is None for net in nets):
                        continue
                    raise InputError(f"no activity for {key}")
                power = pin_internal_w(model, pin, activity[key][0], duty_of, slew_s)
                if data["bus"]:
                    bus_w += power
                elif data["clock"]:
                    clock_w[pin] = power
                else:
                    sides[side] += power
        for pin in model.clock_pins():
            if pin not in clock_w:
                raise InputError(f"{name}: no activity on clock pin {pin}")
        internal, switching, leakage, _ = rows[name][1]
        macros[name] = {"cell": cell, "clock_w": clock_w, "pins_w": dict(sides), "bus_w": bus_w,
                        "internal": internal, "switching": switching, "leakage": leakage}
    for cell in (BANK_MACRO, FIFO_MACRO):
        if not any(data["cell"] == cell for data in macros.values()):
            raise InputError(f"no {cell} in the netlist")
    return macros


# ----------------------------------------------------------------------------
# Layout views
# ----------------------------------------------------------------------------
def read_lef_list(folder):
    path = os.path.join(folder, "layout", "export.tcl")
    with opened(path) as stream:
        text = stream.read()
    match = re.search(r"^set ::so::lefs \[list (.*)\]$", text, re.M)
    if not match:
        raise InputError(f"{path}: no list of LEF files")
    return re.findall(r'"([^"]+)"', match.group(1))


def read_areas(paths, wanted):
    """Area of each wanted master in um2 from its LEF SIZE, and the LEF files not found."""
    areas = {}
    missing = []
    for path in paths:
        if wanted <= set(areas):
            break
        if not os.path.isfile(path):
            missing.append(path)
            continue
        macro = None
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                fields = line.split()
                if len(fields) == 2 and fields[0] == "MACRO":
                    macro = fields[1]
                elif macro and fields[:1] == ["SIZE"]:
                    try:
                        if fields[2] != "BY":
                            raise ValueError
                        areas.setdefault(macro, float(fields[1]) * float(fields[3]))
                    except (IndexError, ValueError):
                        raise InputError(f"{path}:{number}: unparsed line: {line.strip()}")
                elif macro and fields == ["END", macro]:
                    macro = None
    return areas, missing


# ----------------------------------------------------------------------------
# Data flow
# ----------------------------------------------------------------------------
STD_OUTPUTS = frozenset(("Y", "GCLK", "Q", "QN", "CON", "SN", "H", "L"))
SINK_PINS = {"SI": "scan in", "SE": "scan enable", "RESETN": "set and reset", "SETN": "set and reset"}


def group_name(name):
    return re.sub(r"\d+", "*", name.split(".")[0])


def listing(labels, most=3):
    names = sorted(labels, key=natural)
    if len(names) > most:
        return ", ".join(names[:most]) + f" and {len(names) - most} more"
    return ", ".join(names)


class DataFlow:
    """Registers, macros, partitions and ports at either end of each data net."""

    def __init__(self, design, cells, partition):
        self.design = design
        self.partition = partition
        directions = {}
        self.outputs = {}
        self.drivers = {}
        for name, (cell, pins) in design.instances.items():
            if cell not in directions:
                directions[cell] = self.output_pins(cell, cells, partition)
            self.outputs[name] = directions[cell]
            for pin in directions[cell] & pins.keys():
                for net in pins[pin]:
                    if net is None:
                        continue
                    net = design.aliases.get(net, net)
                    if net in self.drivers:
                        raise InputError(f"net {net} is driven by {self.drivers[net][0]} and {name}")
                    self.drivers[net] = (name, pin)
        self.port_of = {}
        for net in design.loads:
            if net.split("[")[0] in design.ports:
                self.port_of[net] = net.split("[")[0]
        for alias, net in design.aliases.items():
            if alias and alias.split("[")[0] in design.ports:
                self.port_of[net] = alias.split("[")[0]
        self.source_memo = {}
        self.sink_memo = {}

    @staticmethod
    def output_pins(cell, cells, partition):
        if "_ASAP7" in cell:
            return STD_OUTPUTS
        if cell in cells:
            return frozenset(pin for pin, data in cells[cell].pins.items() if data["direction"] == "output")
        if cell == partition.cell:
            return frozenset(pin for pin, direction in partition.design.ports.items() if direction == "output")
        raise InputError(f"no pin directions for {cell}")

    def driver(self, net):
        return self.drivers.get(net)

    def passes(self, name):
        cell = self.design.instances[name][0]
        return "_ASAP7" in cell and kind_of(cell) in ("buffer", "inverter", "logic")

    def endpoint(self, name, cell):
        if cell == self.partition.cell:
            return group_name(name)
        unit = group_name(name) if "." in name else "(top level)"
        if cell in (BANK_MACRO, FIFO_MACRO):
            return f"{unit} SRAM"
        if kind_of(cell) == "clock gate":
            return f"{unit} clock gates"
        return unit

    def nets_of(self, name, pins):
        aliases = self.design.aliases
        return [aliases.get(net, net) for pin in pins for net in self.design.instances[name][1].get(pin, [])
                if net is not None]

    def sources(self, net):
        memo = self.source_memo
        if net in memo:
            if memo[net] is None:
                raise InputError(f"combinational loop through net {net}")
            return memo[net]
        memo[net] = None
        driver = self.drivers.get(net)
        if net in self.design.clock_of_net:
            result = frozenset([f"clock {self.design.clock_of_net[net]}"])
        elif driver is None:
            port = self.port_of.get(net)
            result = frozenset([f"port {group_name(port)}" if port else "undriven"])
        elif self.passes(driver[0]):
            name = driver[0]
            pins = [pin for pin in self.design.instances[name][1] if pin not in self.outputs[name]]
            inputs = self.nets_of(name, pins)
            if inputs:
                result = frozenset().union(*(self.sources(other) for other in inputs))
            else:
                result = frozenset(["constant"])
        else:
            result = frozenset([self.endpoint(driver[0], self.design.instances[driver[0]][0])])
        memo[net] = result
        return result

    def sinks(self, net):
        memo = self.sink_memo
        if net in memo:
            if memo[net] is None:
                raise InputError(f"combinational loop through net {net}")
            return memo[net]
        memo[net] = None
        result = set()
        port = self.port_of.get(net)
        if port and self.design.ports[port] == "output":
            result.add(f"port {group_name(port)}")
        for name, pin in self.design.loads.get(net, []):
            if pin in self.outputs[name]:
                continue
            cell = self.design.instances[name][0]
            if self.passes(name):
                for other in self.nets_of(name, self.outputs[name]):
                    result |= self.sinks(other)
            elif kind_of(cell) in ("register", "clock gate") and pin in SINK_PINS:
                result.add(SINK_PINS[pin])
            else:
                result.add(self.endpoint(name, cell))
        memo[net] = frozenset(result or ["unloaded"])
        return memo[net]


# ----------------------------------------------------------------------------
# Buffer causes
# ----------------------------------------------------------------------------
# Instance names that the layout steps give their buffers. A name that no
# rule places stands as its own row under its leading letters.
BUFFER_CAUSES = (
    (r"hold\d+", "hold*", "hold repair"),
    (r"output_hold\d*", "output_hold*", "output hold buffers after global routing"),
    (r"load_slew\d+", "load_slew*", "design repair, load slew"),
    (r"max_length\d+", "max_length*", "design repair, wire length"),
    (r"wire\d+", "wire*", "design repair, long wire"),
    (r"max_cap\d+", "max_cap*", "design repair, capacitance"),
    (r"max_fanout\d+", "max_fanout*", "design repair, fanout"),
    (r"rebuffer\d+", "rebuffer*", "setup repair, rebuffered"),
    (r"split\d+", "split*", "setup repair, load split"),
    (r"input\d+", "input*", "input port buffers"),
    (r"output\d+", "output*", "output port buffers"),
    (r"port_buffer\d*", "port_buffer*", "port buffers after the clock tree"),
    (r"(clk_noc|hclk)_match\d*", "*_match*", "clock-match buffers"),
    (r"clk_core\d+_replica\d*", "clk_core*_replica*", "clk_core replica buffers"),
    (r"macro_clock\d*", "macro_clock*", "SRAM clock buffers"),
    (r"clkbuf_.*", "clkbuf_*", "clock tree synthesis"),
    (r"eco\d+", "eco*", "functional ECO"),
    (r"_\d+_", "_<n>_", "synthesis"),
)


def buffer_cause(name):
    for pattern, names, cause in BUFFER_CAUSES:
        if re.fullmatch(pattern, name):
            return cause, names
    if "." in name:
        return "synthesis, named in a unit", f"{group_name(name)}.*"
    return "not placed", re.match(r"\D*", name).group(0).rstrip("_") + "*"


# ----------------------------------------------------------------------------
# Sections
# ----------------------------------------------------------------------------
STD_CLASSES = ("clock buffers and inverters", "clock gates", "registers", "data-path buffers and inverters",
               "other logic")


def print_classes(top, port):
    classes = collections.OrderedDict()

    def add(label, internal=0.0, switching=0.0, leakage=0.0):
        entry = classes.setdefault(label, [0.0, 0.0, 0.0])
        entry[0] += internal
        entry[1] += switching
        entry[2] += leakage

    # Macros, split by pin
    residual = {BANK_MACRO: 0.0, FIFO_MACRO: 0.0}
    bus_left = {BANK_MACRO: 0.0, FIFO_MACRO: 0.0}
    for name, data in sorted(top.macros.items()):
        clock_total = sum(data["clock_w"].values())
        modelled = clock_total + sum(data["pins_w"].values())
        residual[data["cell"]] = max(residual[data["cell"]], abs(data["internal"] - modelled))
        bus_left[data["cell"]] += data["bus_w"]
        if data["cell"] == BANK_MACRO:
            add("bank macros, clock pin", clock_total)
            add("bank macros, other pins and leakage", data["internal"] - clock_total, data["switching"],
                data["leakage"])
            continue
        for side, label in (("wclk", "write"), ("rclk", "read")):
            add(f"FIFO macros, {label} clock pin", data["clock_w"][side])
            add(f"FIFO macros, {label} side other pins", data["pins_w"].get(side, 0.0),
                data["switching"] if side == "rclk" else 0.0)
        add("FIFO macros, leakage", data["internal"] - modelled, 0.0, data["leakage"])

    # Fixed estimates and partitions
    for cell in (BANK_MACRO, FIFO_MACRO):
        if cell not in top.macro_mw:
            raise InputError(f"{top.limits}: no macro_mw for {cell}")
        count = sum(1 for data in top.macros.values() if data["cell"] == cell)
        add(f"fixed estimate, {count} x {cell}", top.macro_mw[cell] * count * 1e-3)
    copies = len(top.partitions)
    add(f"partitions, {copies} x {port.cell}", *(port.figures[part] * 1e-3 * copies
                                                    for part in ("internal", "switching", "leakage")))

    # Cells of the top
    for label in STD_CLASSES:
        classes.setdefault(f"top {label}", [0.0, 0.0, 0.0])
    for name, (cell, values) in top.rows.items():
        if cell in (BANK_MACRO, FIFO_MACRO, port.cell) or kind_of(cell) == "physical":
            continue
        add(f"top {std_class(top.design, name, cell)}", *values[:3])

    total = sum(sum(parts) for parts in classes.values())
    if abs(total * 1e3 - top.power_mw) > 0.1:
        raise InputError(f"the classes sum to {total * 1e3:.3f} mW, the report states {top.power_mw:.3f} mW")

    print("Power by class on the workload (mW, TT). The fixed estimates are the per-macro figures of "
          f"{os.path.basename(top.limits)}, which the sign-off adds outside instances.tsv.")
    print()
    body = []
    for label, parts in classes.items():
        body.append([label] + [mw(value) for value in parts] + [mw(sum(parts)),
                                                                 f"{sum(parts) * 1e5 / top.power_mw:.1f}%"])
    body.append(["sum"] + [mw(sum(parts[index] for parts in classes.values())) for index in range(3)]
                + [mw(total), ""])
    body.append(["report power_mw", "", "", "", f"{top.power_mw:.3f}", ""])
    body.append(["difference", "", "", "", f"{total * 1e3 - top.power_mw:+.4f}", ""])
    table(["Class", "Internal", "Switching", "Leakage", "Total", "Share"], body)
    print("Classes are recognised by cell name (the two macros and the partition, BUF* and HB* buffers, INV* "
          "and CKINV* inverters, ICG* clock gates, DFF*, SDF*, DHL* and DLL* registers) and by net. A buffer "
          "or inverter is in the clock tree when its input net is reached from a clock port of run.log through "
          "buffers, inverters and ICG clock pins. FIFO sides follow the related clock of each Liberty pin.")
    print(f"Largest gap between a macro's internal power and its Liberty pin model: bank "
          f"{residual[BANK_MACRO] * 1e6:.3f} uW, FIFO {residual[FIFO_MACRO] * 1e6:.3f} uW. The power analysis "
          f"counts no internal power on Liberty bus pins (address and data), and neither does the model. "
          f"Their Liberty energy would add {bus_left[BANK_MACRO] * 1e3:.3f} mW on the banks and "
          f"{bus_left[FIFO_MACRO] * 1e3:.3f} mW on the FIFO.")
    if top.design.clock_data_loads:
        sample = ", ".join(f"{name}.{pin}" for name, pin in top.design.clock_data_loads[:3])
        print(f"{len(top.design.clock_data_loads)} data pins sit on clock nets (e.g. {sample}), and their cells "
              "stay in their own class.")
    print()

    print("The classes against the report's groups (mW).")
    print()
    macro_keys = [key for key in classes if not key.startswith("top ")]
    groups = [("macros, estimates and partitions", macro_keys, "macro_power_mw"),("clock tree", ["top clock buffers and inverters", "top clock gates"], "clock_power_mw"),
              ("registers", ["top registers"], "sequential_power_mw"),
              ("buffers and other logic", ["top data-path buffers and inverters", "top other logic"],
               "combinational_power_mw")]
    table(["Group", "This split", "Report", "Report figure"],
          [[label, mw(sum(sum(classes[key]) for key in keys)), f"{top.figure(figure_name):.3f}", figure_name]
           for label, keys, figure_name in groups])


def print_partition(top, port):
    classes = collections.OrderedDict((label, [0.0, 0.0, 0.0]) for label in STD_CLASSES)
    for name, (cell, values) in port.rows.items():
        if kind_of(cell) == "physical":
            continue
        parts = classes[std_class(port.design, name, cell)]
        for index in range(3):
            parts[index] += values[index]

    # Which copy the partition's run is
    pins = [key for key in port.design.activity if "." not in key]
    matches = {name: sum(1 for key in pins if top.design.activity.get(f"{name}.{key}") ==
                         port.design.activity[key]) for name in top.partitions}
    if len(matches) < 2:
        raise InputError("fewer than two partitions to tell the partition's copy apart")
    best = max(matches, key=matches.get)

    print(f"One partition copy from the partition's own sign-off. Its instances.tsv has one row per cell and "
          f"no class, so the split reads its netlist ({port.netlist}) as for the top. Its run matches {best} "
          f"on {matches[best]} of {len(pins)} pins (next best {sorted(matches.values())[-2]}). The top counts "
          f"it {len(top.partitions)} times (mW).")
    print()
    body = [[label] + [mw(value) for value in parts] + [mw(sum(parts))] for label, parts in classes.items()]
    body.append(["sum", "", "", "", mw(sum(sum(parts) for parts in classes.values()))])
    body.append(["report power_mw", "", "", "", f"{port.power_mw:.3f}"])
    table(["Class", "Internal", "Switching", "Leakage", "Total"], body)
    clock_tree = sum(classes["clock buffers and inverters"]) + sum(classes["clock gates"])
    print(f"Clock tree {clock_tree * 1e3:.3f} mW against the partition report's clock_power_mw "
          f"{port.figure('clock_power_mw'):.3f}, registers {sum(classes['registers']) * 1e3:.3f} against "
          f"sequential_power_mw {port.figure('sequential_power_mw'):.3f}.")
    print()


def print_accesses(top):
    design = top.design

    def clock_at(name, pin):
        net = design.net_of(name, pin)
        clock = design.clock_of_net.get(net)
        if clock is None:
            raise InputError(f"{name}: clock net {net} is not reached from a clock port")
        clocked = design.pin_activity(name, pin)[0] / 2.0 * top.period_s(clock) * 1000.0
        if clocked <= 0:
            raise InputError(f"{name}.{pin} never toggles")
        return clock, clocked

    rows = []
    savings = collections.OrderedDict()
    bank_reads = bank_writes = 0.0
    fifo = {}
    for name, data in sorted(top.macros.items(), key=lambda item: (item[1]["cell"], natural(item[0]))):
        if data["cell"] == BANK_MACRO:
            enable = design.pin_activity(name, "ce_in")[1]
            write = design.pin_activity(name, "we_in")[1]
            if write > enable + 1e-6:
                raise InputError(f"{name}: we_in high longer than ce_in")
            ports = [("clk", (enable - write) * 1000.0, write * 1000.0, name)]
            bank_reads += ports[0][1]
            bank_writes += ports[0][2]
        else:
            writes = design.pin_activity(name, "wen_in")[1] * 1000.0
            reads = design.pin_activity(name, "ren_in")[1] * 1000.0
            ports = [("wclk", None, writes, f"{name} (wclk)"), ("rclk", reads, None, f"{name} (rclk)")]
        for pin, reads, writes, label in ports:
            clock, clocked = clock_at(name, pin)
            accesses = (reads or 0.0) + (writes or 0.0)
            idle = clocked - accesses
            clock_w = data["clock_w"][pin]
            saving = clock_w * idle / clocked
            entry = savings.setdefault(f"{data['cell']} {pin}", [0, 0.0, 0.0])
            entry[0] += 1
            entry[1] += clock_w
            entry[2] += saving
            if data["cell"] == FIFO_MACRO:
                fifo.setdefault(pin, []).append(accesses / 1000.0 * top.workload_s / top.period_s(clock))
            rows.append([label, clock, f"{clocked:.1f}", "" if reads is None else f"{reads:.1f}",
                         "" if writes is None else f"{writes:.1f}", f"{idle:.1f}", mw(clock_w), mw(saving)])

    print("Accesses per kcycle of each macro's own clock, from the duty of ce_in and we_in (banks: reads are "
          "ce_in high with we_in low, refill writes are we_in high) and of wen_in and ren_in (FIFO). The "
          "pins change at the clock edge, so duty x 1000 counts the cycles. Clocked counts the clock pin's "
          "rising edges. Saving is the clock pin's power in clocked cycles without an access (mW).")
    print()
    table(["Macro", "Clock", "Clocked", "Reads", "Writes", "Idle", "Clock pin", "Saving"], rows)

    # Cross-checks of the counts
    cycles = top.workload_s / top.period_s("clk_swc")
    total_reads = bank_reads / 1000.0 * cycles
    total_writes = bank_writes / 1000.0 * cycles
    banks = sum(1 for data in top.macros.values() if data["cell"] == BANK_MACRO)
    reads, window = top.window
    print(f"Bank reads summed over the {banks} macros: {bank_reads:.1f} per kcycle over the whole run of "
          f"{cycles:.0f} clk_swc cycles, {total_reads:.0f} reads. Refill writes {bank_writes:.1f} per kcycle, "
          f"{total_writes:.0f} writes.")
    print(f"Workload window (run.log): READ_COUNT rose by {reads} in {window} clk_swc cycles, "
          f"{reads * 1000.0 / window:.1f} per kcycle (figure port_reads_per_kcycle {top.window_rate:.0f}). The "
          f"window holds {reads / total_reads * 100:.1f}% of the run's reads in {window / cycles * 100:.1f}% of "
          f"its cycles.")
    counter = read_count_bounds(design, top.workload_s)
    if counter is None:
        print("Not checked: no u_reg_bank.read_count register of bit 8 or above in the netlist.")
    else:
        low, high, bits = counter
        verdict = "inside" if low <= total_reads < high else "OUTSIDE"
        print(f"The toggles of u_reg_bank.read_count bits {bits} bound its final count to {low} to {high - 1}, "
              f"and the macros' {total_reads:.0f} reads are {verdict} that range.")
    arlen = [design.activity.get(f"axi_arlen[{bit}]") for bit in range(8)]
    if top.bursts is None or not all(value is not None and value[0] == 0 for value in arlen):
        print("Not checked: FIFO writes against the bursts (axi_arlen not held constant, or no burst count).")
    else:
        beats = 1 + sum(round(value[1]) << bit for bit, value in enumerate(arlen))
        print(f"Each FIFO macro takes {fifo['wclk'][0]:.0f} writes and {fifo['rclk'][0]:.0f} reads over the run, "
              f"and the {top.bursts} bursts of run.log at {beats} beats (axi_arlen held at {beats - 1}) are "
              f"{top.bursts * beats}. The banks take {total_writes:.0f} refill writes, "
              f"{total_writes / fifo['rclk'][0]:.2f} per FIFO read.")
    print()
    return savings


def register_units(level, slew_ps):
    units = collections.defaultdict(lambda: {"count": 0, "gated": 0, "clock_w": 0.0, "total_w": 0.0,
                                             "holding": 0.0, "saving_w": 0.0})
    above_one = 0
    for name, (cell, values) in level.rows.items():
        if kind_of(cell) != "register":
            continue
        data = register_clock(level.design, name, level.cells, slew_ps * 1e-12)
        if data["edges"] <= 0:
            raise InputError(f"register {name} has no clock edges")
        holding = 1.0 - data["output_toggles"] / data["edges"]
        above_one += holding < 0
        unit = units[unit_of(name)]
        unit["count"] += 1
        unit["gated"] += data["gated"]
        unit["clock_w"] += data["clock_w"]
        unit["total_w"] += values[3]
        unit["holding"] += holding
        unit["saving_w"] += data["clock_w"] * max(holding, 0.0)
    if not units:
        raise InputError(f"{level.folder}: no registers in instances.tsv")
    ranked = sorted(units.items(), key=lambda item: -item[1]["saving_w"])
    totals = {key: sum(data[key] for data in units.values()) for key in next(iter(units.values()))}
    return ranked, totals, above_one


def unit_row(label, data, copies=1):
    return [label, data["count"] * copies, data["gated"] * copies, mw(data["clock_w"] * copies),
            mw(data["total_w"] * copies), f"{data['holding'] / data['count']:.3f}", mw(data["saving_w"] * copies)]


def print_register_checks(level, slew_ps, above_one):
    if above_one:
        print(f"{above_one} registers toggle more than once per clock edge (asynchronous set or reset), "
              "so their holding share is negative and they save nothing here.")
    quiet = quiet_registers(level, slew_ps * 1e-12)
    if quiet is None:
        print("Not checked: no register with a quiet data side to hold the clock-pin model against.")
    else:
        print(f"Check of the clock-pin model on {quiet[0]} registers whose other pins never toggle, where the "
              f"table's internal power is the clock pin's alone: model/table {quiet[1]:.4f} in the mean, "
              f"{quiet[2]:.4f} to {quiet[3]:.4f}.")
    print()


REGISTER_HEADER = ["Unit", "Registers", "Gated", "Clock pins", "Total", "Holding", "Ideal saving"]


def print_registers(top, slew_ps):
    ranked, totals, above_one = register_units(top, slew_ps)
    print("Registers of the top by unit. Holding is the mean of 1 - Q toggles per clock edge at the register's "
          "own clock pin, a lower bound on the share of cycles in which it keeps its value. The ideal gate "
          "saves the clock-pin power in those cycles (mW). Clock-pin power is the Liberty CLK energy at "
          f"{slew_ps:g} ps, weighted by the when conditions, times the CLK toggle rate.")
    print()
    body = [unit_row(unit, data) for unit, data in ranked]
    body.append(unit_row("all", totals))
    table(REGISTER_HEADER, body)
    print_register_checks(top, slew_ps, above_one)
    return ranked


def partition_registers(port, slew_ps):
    ranked, totals, above_one = register_units(port, slew_ps)
    if abs(totals["total_w"] * 1e3 - port.figure("sequential_power_mw")) > 0.001:
        raise InputError(f"the partition's registers sum to {totals['total_w'] * 1e3:.3f} mW, its report's "
                         f"sequential_power_mw is {port.figure('sequential_power_mw'):.3f}")
    return ranked, totals, above_one


def print_partition_registers(top, port, slew_ps):
    ranked, totals, above_one = port.registers
    copies = len(top.partitions)
    print(f"Registers of one {port.cell} copy by unit, from the partition's own sign-off, with the same rules "
          f"as for the top (mW). The last row counts the copy {copies} times, as the top does.")
    print()
    body = [unit_row(unit, data) for unit, data in ranked]
    body.append(unit_row("all", totals))
    body.append(unit_row(f"all, {copies} copies", totals, copies))
    table(REGISTER_HEADER, body)
    print_register_checks(port, slew_ps, above_one)


def print_savings(top, savings, ranked):
    print("Expected savings from an integrated clock gate that opens only in access cycles, per macro clock, "
          "and from ideal register gating by unit (mW).")
    print()
    body = [[key, count, mw(clock_w), mw(saving), f"{saving / clock_w * 100:.1f}%"]
            for key, (count, clock_w, saving) in savings.items()]
    count, clock_w, saving = (sum(entry[index] for entry in savings.values()) for index in range(3))
    body.append(["macro clock pins, all", count, mw(clock_w), mw(saving), f"{saving / clock_w * 100:.1f}%"])
    for unit, data in ranked[:5]:
        body.append([f"registers, {unit}", data["count"], mw(data["clock_w"]), mw(data["saving_w"]),
                     f"{data['saving_w'] / data['clock_w'] * 100:.1f}%"])
    table(["Clock or unit", "Count", "Clock pins", "Saving", "Share"], body)
    gates = [values[3] for cell, values in top.rows.values() if kind_of(cell) == "clock gate"]
    design = top.design
    macro_gates = {top.flow.driver(design.net_of(name, pin))[0] for name, data in top.macros.items()
                   for pin in data["clock_w"] if top.flow.driver(design.net_of(name, pin))}
    macro_gates = [name for name in macro_gates if kind_of(design.instances[name][0]) == "clock gate"]
    if macro_gates:
        print(f"{len(macro_gates)} of the {count} macro clock pins are driven by a clock gate of their own, and "
              f"those gates draw {sum(top.rows[name][1][3] for name in macro_gates) * 1e3:.3f} mW in all.")
    elif gates:
        mean = sum(gates) / len(gates)
        print(f"The {len(gates)} clock gates of the top draw {mean * 1e6:.2f} uW each in the mean, so {count} more "
              f"for the macro clocks would cost about {mean * count * 1e3:.3f} mW.")
    print()


def print_buffers(top):
    design = top.design
    causes = collections.OrderedDict()
    cells = []
    for name, (cell, values) in top.rows.items():
        if name not in design.instances or kind_of(cell) not in ("buffer", "inverter") or name in design.clock_cells:
            continue
        cause, names = buffer_cause(name)
        entry = causes.setdefault((cause, names), {"count": 0, "masters": collections.Counter(),
                                                   "parts": [0.0, 0.0, 0.0, 0.0]})
        entry["count"] += 1
        entry["masters"][cell] += 1
        for index in range(4):
            entry["parts"][index] += values[index]
        cells.append((name, cell, values[3], (cause, names)))
    if not causes:
        raise InputError("no data-path buffers or inverters in the top")

    wanted = {cell for _, cell, _, _ in cells}
    lefs = read_lef_list(top.folder)
    areas, missing = read_areas(lefs, wanted)
    unsized = sorted(wanted - set(areas))

    print("Data-path buffers and inverters of the top by the cause that their instance names give (mW). "
          + ("Area is the masters' LEF size (um2)." if not unsized else "Area is left out (see below)."))
    print()
    ranked = sorted(causes.items(), key=lambda item: -item[1]["parts"][3])
    total = sum(entry["parts"][3] for entry in causes.values())
    header = ["Cause", "Names", "Cells"] + ([] if unsized else ["Area"]) + ["Internal", "Switching", "Total",
                                                                             "Share"]
    body = []
    for (cause, names), entry in ranked:
        area = [] if unsized else [f"{sum(areas[cell] * count for cell, count in entry['masters'].items()):.2f}"]
        body.append([cause, names, entry["count"]] + area + [mw(entry["parts"][0]), mw(entry["parts"][1]),
                                                            mw(entry["parts"][3]),
                                                            f"{entry['parts'][3] / total * 100:.1f}%" if total else ""])
    all_area = [] if unsized else [f"{sum(areas[cell] for _, cell, _, _ in cells):.2f}"]
    body.append(["all", "", len(cells)] + all_area
                + [mw(sum(entry["parts"][index] for entry in causes.values())) for index in (0, 1, 3)] + [""])
    table(header, body)
    unplaced = [names for (cause, names) in causes if cause == "not placed"]
    if unplaced:
        print(f"Names that no rule places, each listed as its own row: {', '.join(unplaced)}.")
    if unsized:
        print(f"No LEF size for {', '.join(unsized[:5])} in the LEF files of layout/export.tcl"
              + (f" ({len(missing)} of them not found, e.g. {missing[0]})" if missing else "") + ".")
    print()

    # Nets of the largest causes
    flow = top.flow
    groups = collections.defaultdict(lambda: [0, 0.0])
    for name, cell, power, key in cells:
        source = listing(set().union(*(flow.sources(net) for net in flow.nets_of(name, ["A"]))))
        sink = listing(set().union(*(flow.sinks(net) for net in flow.nets_of(name, ["Y"]))))
        for group in (key, ("all causes", "")):
            entry = groups[(group, source, sink)]
            entry[0] += 1
            entry[1] += power
    largest = [key for key, _ in ranked[:3]] + [("all causes", "")]
    print("Nets of the three largest causes and of all, by the units at either end. From is the set of "
          "registers, SRAMs, partitions and ports at the start of the buffer's combinational cone, To the set "
          "at its end. The copies of a bank or partition go as one (u_bank*, u_port*). Rows are by power, the "
          "rest of each cause in one row (mW).")
    print()
    body = []
    for key in largest:
        rows = sorted(((source, sink, data) for (group, source, sink), data in groups.items() if group == key),
                      key=lambda row: -row[2][1])
        shown = rows[:6 if key[0] == "all causes" else 5]
        for source, sink, (count, power) in shown:
            body.append([key[0], source, sink, count, mw(power)])
        rest = rows[len(shown):]
        if rest:
            body.append([key[0], f"{len(rest)} other pairs", "", sum(row[2][0] for row in rest),
                         mw(sum(row[2][1] for row in rest))])
    table(["Cause", "From", "To", "Cells", "Total"], body)


def print_clock_tree(top):
    design = top.design
    order = {clock: index for index, clock in enumerate(top.clocks)}
    cells = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    origins = collections.defaultdict(lambda: [0, 0.0])
    gates = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    clocks = collections.defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0])
    for name in design.clock_cells:
        cell, pins = design.instances[name]
        values = top.rows[name][1]
        kind = kind_of(cell)
        net = design.net_of(name, "CLK" if kind == "clock gate" else "A")
        clock = design.clock_of_net[net]
        if kind == "clock gate":
            entry = gates[(re.sub(r"\d+", "*", name), clock, cell)]
        else:
            entry = cells[(clock, cell)]
            origin = origins[(clock, buffer_cause(name)[1])]
            origin[0] += 1
            origin[1] += values[3]
        entry[0] += 1
        for index in range(3):
            entry[index + 1] += values[index if index < 2 else 3]
        summary = clocks[clock]
        summary[0 if kind != "clock gate" else 1] += 1
        summary[2] += values[0]
        summary[3] += values[1]
        summary[4] += values[3]

    print("Clock buffers and inverters of the top by clock and cell (mW). Switching is the power of the clock "
          "nets that the cells drive, which instances.tsv gives on each net's driver.")
    print()
    body = []
    for (clock, cell), (count, internal, switching, total) in sorted(
            cells.items(), key=lambda item: (order.get(item[0][0], 99), -item[1][3])):
        body.append([clock, cell, count, mw(internal), mw(switching), mw(total)])
    body.append(["all", "", sum(entry[0] for entry in cells.values())]
                + [mw(sum(entry[index] for entry in cells.values())) for index in (1, 2, 3)])
    table(["Clock", "Cell", "Count", "Internal", "Switching", "Total"], body)

    print("The same cells by clock and by the names that the clock steps gave them (mW).")
    print()
    body = [[clock, names, count, mw(total)] for (clock, names), (count, total) in sorted(
        origins.items(), key=lambda item: (order.get(item[0][0], 99), -item[1][1]))]
    table(["Clock", "Names", "Count", "Total"], body)

    print("Clock gates of the top, by name with the copies' numbers left out (mW). Switching is that of the "
          "gated clock net that each gate drives.")
    print()
    body = [[names, clock, cell, count, mw(internal), mw(switching), mw(total)]
            for (names, clock, cell), (count, internal, switching, total) in sorted(
                gates.items(), key=lambda item: (order.get(item[0][1], 99), -item[1][3]))]
    body.append(["all", "", "", sum(entry[0] for entry in gates.values())]
                + [mw(sum(entry[index] for entry in gates.values())) for index in (1, 2, 3)])
    table(["Gates", "Clock", "Cell", "Count", "Internal", "Switching", "Total"], body)

    print("The clock tree by clock (mW). Net switching is that of every net that a buffer, inverter or gate "
          "of the tree drives. The nets from the clock ports to the first cell have no driver row and are not "
          "counted, and the clock pins' own power is in the macro and register rows.")
    print()
    body = [[clock, buffers, count, mw(internal), mw(switching), mw(total)]
            for clock, (buffers, count, internal, switching, total) in sorted(
                clocks.items(), key=lambda item: order.get(item[0], 99))]
    tree = sum(entry[4] for entry in clocks.values())
    body.append(["all", sum(entry[0] for entry in clocks.values()), sum(entry[1] for entry in clocks.values()),
                 mw(sum(entry[2] for entry in clocks.values())), mw(sum(entry[3] for entry in clocks.values())),
                 mw(tree)])
    body.append(["report clock_power_mw", "", "", "", "", f"{top.figure('clock_power_mw'):.3f}"])
    table(["Clock", "Buffers and inverters", "Gates", "Internal", "Net switching", "Total"], body)


# ----------------------------------------------------------------------------
# Gating check
# ----------------------------------------------------------------------------
GATED_PINS = {BANK_MACRO: (("clk", "ce_in"),), FIFO_MACRO: (("wclk", "wen_in"), ("rclk", "ren_in"))}
GATING_EDGES = 1.0
GATING_SHARE = 0.001


def gating_results(top):
    design = top.design
    results = []
    for name, data in sorted(top.macros.items(), key=lambda item: (item[1]["cell"], natural(item[0]))):
        for pin, enable in GATED_PINS[data["cell"]]:
            net = design.net_of(name, pin)
            clock = design.clock_of_net.get(net)
            if clock is None:
                raise InputError(f"{name}.{pin}: clock net {net} is not reached from a clock port")
            cycles = top.clocks[clock][1]
            if cycles <= 0:
                raise InputError(f"run.log: no cycles of {clock}")
            edges = design.pin_activity(name, pin)[0] * top.workload_s / 2.0
            duty = design.pin_activity(name, enable)[1]
            accesses = duty * cycles
            allowed = GATING_EDGES + GATING_SHARE * cycles
            driver = top.flow.driver(net)
            if driver is None:
                raise InputError(f"{name}.{pin}: clock net {net} has no driver")
            source = f"{driver[0]} ({master(design.instances[driver[0]][0])})"
            passed = abs(edges - accesses) <= allowed
            results.append((passed, f"{'PASS' if passed else 'FAIL'} gating {name} {pin}: {edges:.1f} rising "
                                    f"edges, {accesses:.1f} access cycles ({enable} duty {duty:.6f} of {cycles} "
                                    f"{clock} cycles), difference {edges - accesses:+.1f} against {allowed:.1f} "
                                    f"allowed, clock pin driven by {source}"))
    return results


def register_gate_results(top):
    """Each clock gate that drives no macro: its edges against its open cycles."""
    design = top.design
    macro_nets = {design.net_of(name, pin) for name, data in top.macros.items()
                  for pin, _ in GATED_PINS[data["cell"]]}
    results = []
    for name, (cell, pins) in sorted(design.instances.items(), key=lambda item: natural(item[0])):
        if kind_of(cell) != "clock gate":
            continue
        gated = design.net_of(name, "GCLK")
        registers = 0
        macros = 0
        queue = [gated]
        seen = set()
        while queue:
            net = queue.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            if net in macro_nets:
                macros += 1
            for load, pin in design.loads[net]:
                kind = kind_of(design.instances[load][0])
                if kind in ("buffer", "inverter") and pin == "A":
                    queue.extend(design.instances[load][1].get("Y", []))
                elif kind == "register" and pin == "CLK":
                    registers += 1
        if macros:
            continue
        clock = design.clock_of_net.get(design.net_of(name, "CLK"))
        if clock is None:
            raise InputError(f"{name}.CLK is not reached from a clock port")
        cycles = top.clocks[clock][1]
        edges = design.pin_activity(name, "GCLK")[0] * top.workload_s / 2.0
        enable = design.pin_activity(name, "ENA")[1]
        test = design.pin_activity(name, "SE")[1]
        opened_cycles = min(1.0, enable + test) * cycles
        allowed = GATING_EDGES + GATING_SHARE * cycles
        passed = abs(edges - opened_cycles) <= allowed
        results.append((passed, name, registers, edges / cycles, enable, edges - opened_cycles, allowed))
    if not results:
        raise InputError("no register clock gate in the netlist")
    return results


def print_register_gates(results):
    print("Register clock gates. Open is the share of the clock's cycles in which the gate passes an edge "
          "(rising edges of GCLK over the run's cycles), ENA the enable's duty, and the gate passes when its "
          f"edges equal the cycles with ENA or SE high within {GATING_EDGES:g} edge plus "
          f"{GATING_SHARE * 100:g}% of the cycles.")
    print()
    rows = [[name, str(registers), f"{share:.3f}", f"{enable:.3f}", f"{difference:+.1f}",
             "pass" if passed else "FAIL"]
            for passed, name, registers, share, enable, difference, _ in results]
    table(["Gate", "Registers", "Open", "ENA", "Edges less open cycles", "Check"], rows)
    failed = sum(1 for result in results if not result[0])
    print(f"register gates: {failed} of {len(results)} fail" if failed else
          f"register gates: all {len(results)} pass")
    print()
    return failed


def print_gating(top, results):
    scan = top.design.activity.get("scan_en")
    if scan is None:
        raise InputError("no activity for the port scan_en")
    failed = sum(1 for passed, _ in results if not passed)
    print(f"Gating check of the {len(results)} macro clock pins. Rising edges are the pin's toggle rate times "
          f"workload_ns over 2, access cycles the enable's duty times the clock's cycles in run.log, and they "
          f"must agree within {GATING_EDGES:g} edge plus {GATING_SHARE * 100:g}% of the cycles. scan_en, which "
          f"opens every gate, has duty {scan[1]:g} and {scan[0]:g} toggles per second in the run.")
    print()
    for _, line in results:
        print(line)
    print()
    print(f"gating: {failed} of {len(results)} macro clock pins fail" if failed else
          f"gating: all {len(results)} macro clock pins pass")
    return failed


def read_count_bounds(design, workload_s):
    """Final value of u_reg_bank.read_count from the toggles of bits 8 and up."""
    pattern = re.compile(r"^u_reg_bank\.read_count\[(\d+)\]")
    low, high, bits = 0, 1 << 40, []
    for name, (cell, _) in design.instances.items():
        match = pattern.match(name)
        if not match or kind_of(cell) != "register" or int(match.group(1)) < 8:
            continue
        bit = int(match.group(1))
        outputs = [design.activity.get(f"{name}.{pin}") for pin in ("Q", "QN")]
        outputs = [value for value in outputs if value is not None]
        if not outputs:
            raise InputError(f"no output activity for {name}")
        toggles = round(outputs[0][0] * workload_s)
        if toggles == 0:
            high = min(high, 1 << bit)
            continue
        # A reset at the end adds one toggle to every bit that was high.
        low = max(low, (toggles - 1) << bit)
        high = min(high, (toggles + 1) << bit)
        bits.append(bit)
    if not bits:
        return None
    return low, high, f"{min(bits)} to {max(bits)}"


def quiet_registers(top, slew_s):
    ratios = []
    for name, (cell, values) in top.rows.items():
        if kind_of(cell) != "register" or values[0] <= 0:
            continue
        model = top.cells[cell]
        clock_pin = model.clock_pins()[0]
        others = [pin for pin in model.pins if pin != clock_pin and top.design.net_of(name, pin) is not None]
        if any(top.design.activity.get(f"{name}.{pin}", (1.0, 0.0))[0] != 0.0 for pin in others):
            continue
        ratios.append(register_clock(top.design, name, top.cells, slew_s)["clock_w"] / values[0])
    if not ratios:
        return None
    return len(ratios), sum(ratios) / len(ratios), min(ratios), max(ratios)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
class Level:
    """Sign-off outputs and netlist of the top or of the partition."""

    def __init__(self, folder, netlist):
        self.folder = folder
        self.netlist = netlist
        self.report_path = os.path.join(folder, "report.json")
        self.report = read_report(folder)
        self.cell = self.report["top"]
        self.power_mw = self.figure("power_mw")
        self.workload_s = self.figure("workload_ns") * 1e-9
        self.figures = {part: self.figure(f"{part}_power_mw") for part in ("internal", "switching", "leakage")}
        self.rows = read_instances(os.path.join(folder, "power", "instances.tsv"))
        activity = read_activity(os.path.join(folder, "activity", "activity.tcl"))
        run_log = read_run_log(os.path.join(folder, "activity", "run.log"))
        self.clocks, self.window, self.window_rate, self.bursts = run_log
        instances, ports, aliases = read_netlist(netlist)
        check_rows(self.rows, instances, folder)
        self.design = Design(instances, ports, aliases, self.clocks, activity)

    def figure(self, name):
        return figure(self.report, name, self.report_path)

    def period_s(self, clock):
        if clock not in self.clocks:
            raise InputError(f"run.log: no period for {clock}")
        return self.clocks[clock][0] * 1e-9


def main():
    parser = argparse.ArgumentParser(description="Workload power of the top by class, access and gating.")
    parser.add_argument("signoff", help="sign-off folder of the top")
    parser.add_argument("partition", help="sign-off folder of the partition")
    parser.add_argument("netlist", help="routed netlist of the top")
    parser.add_argument("--limits", required=True, help="limits file with [power] macro_mw")
    parser.add_argument("--clock-slew-ps", type=float, default=20.0,
                        help="slew at the registers' clock pins for their Liberty energy")
    parser.add_argument("--check-gating", action="store_true",
                        help="fail unless each macro clock pin's rising edges equal its access cycles")
    args = parser.parse_args()
    try:
        top = Level(args.signoff, args.netlist)
        port = Level(args.partition, os.path.join(args.partition, "layout", "final.v"))
        if top.window is None or top.window_rate is None:
            raise InputError("run.log: no READ_COUNT window or port_reads_per_kcycle figure")
        top.limits = args.limits
        top.macro_mw = read_macro_mw(args.limits)
        top.partitions = [name for name, (cell, _) in top.design.instances.items() if cell == port.cell]
        for name in top.partitions:
            if top.rows[name][1][3] != 0.0:
                raise InputError(f"{name} carries power in the top's table, so it would count twice")
        wanted = {cell for cell, _ in top.design.instances.values() if kind_of(cell) == "register"}
        top.cells = read_liberty(read_liberty_list(os.path.join(args.signoff, "power", "power.tcl")),
                                 wanted | {BANK_MACRO, FIFO_MACRO})
        top.macros = macro_pins(top.design, top.rows, top.cells, args.clock_slew_ps * 1e-12)
        wanted = {cell for cell, _ in port.design.instances.values() if kind_of(cell) == "register"}
        port_libraries = read_liberty_list(os.path.join(args.partition, "power", "power.tcl"))
        port.cells = read_liberty(port_libraries, wanted)
        port.registers = partition_registers(port, args.clock_slew_ps)
        top.flow = DataFlow(top.design, top.cells, port)
        gating = gating_results(top) if args.check_gating else None
        register_gates = register_gate_results(top)

        print_classes(top, port)
        print_partition(top, port)
        print_partition_registers(top, port, args.clock_slew_ps)
        savings = print_accesses(top)
        ranked = print_registers(top, args.clock_slew_ps)
        print_savings(top, savings, ranked)
        print_buffers(top)
        print_clock_tree(top)
        failed = print_register_gates(register_gates)
        failed += print_gating(top, gating) if gating is not None else 0
    except InputError as error:
        print(f"power_split.py: {error}", file=sys.stderr)
        return 2
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
