# ============================================================================
# layout_reader.py
# Streaming LEF and DEF readers for the layout figures
# ============================================================================

import csv
import os
import re
import sys

PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")


class LayoutError(Exception):
    pass


def fail(script, message):
    print(f"{script}: {message}", file=sys.stderr)
    sys.exit(2)


def opened(path):
    if not os.path.isfile(path):
        raise LayoutError(f"missing file {path}")
    return open(path)


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
class Master:
    def __init__(self, name):
        self.name = name
        self.kind = "CORE"
        self.width = self.height = None
        self.pins = {}

    @property
    def area(self):
        return self.width * self.height

    @property
    def physical(self):
        return self.kind in PHYSICAL_CLASSES

    @property
    def standard(self):
        return self.kind.startswith("CORE")

    @property
    def block(self):
        return self.kind.startswith("BLOCK")

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "OUTPUT"]


def read_lefs(paths):
    """Class, size and signal pin directions of every macro."""
    masters = {}
    for path in paths:
        master = pin = None
        for line in opened(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = masters[words[1]] = Master(words[1])
                pin = None
            elif master is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == master.name:
                if master.width is None:
                    raise LayoutError(f"{path}: macro {master.name} has no SIZE")
                master = None
            elif words[0] == "CLASS" and pin is None:
                master.kind = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE":
                master.width, master.height = float(words[1]), float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
                master.pins[pin] = "INPUT"
            elif pin and words[0] == "DIRECTION":
                master.pins[pin] = words[1]
            elif pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                del master.pins[pin]
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
SKIPPED = ("VIAS", "NONDEFAULTRULES", "REGIONS", "GROUPS", "SPECIALNETS", "PROPERTYDEFINITIONS",
           "BLOCKAGES", "FILLS", "STYLES", "SCANCHAINS")
HEADER = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
          "GCELLGRID", "HISTORY", "TECHNOLOGY")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*);$")
PLACEMENT = re.compile(r"\+\s*(FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
CONNECTIONS = re.compile(r"^(?:\s*\(\s*\S+\s+\S+\s*\))*\s*$")
ROW = re.compile(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)\s*;")
BOX = re.compile(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;")


class Cell:
    __slots__ = ("name", "master", "x", "y", "orient")

    def __init__(self, name, master, x, y, orient):
        self.name, self.master, self.x, self.y, self.orient = name, master, x, y, orient


class Layout:
    """Die, rows, cells, ports and net members of one DEF, read line by line."""

    def __init__(self, path, masters, nets=True):
        self.path = path
        self.units = None
        self.die = None
        self.rows = []
        self.cells = {}
        self.ports = {}
        self.members = {}
        self.net_of = {}
        with opened(path) as stream:
            self.lines = enumerate(stream, 1)
            self.read(nets)
        unknown = sorted({cell.master for cell in self.cells.values() if cell.master not in masters})
        if unknown:
            raise LayoutError(f"{path}: unknown master {' '.join(unknown[:6])}")
        for cell in self.cells.values():
            cell.master = masters[cell.master]
        for name, members in self.members.items():
            for inst, pin in members:
                if inst != "PIN" and inst != "*" and inst not in self.cells:
                    raise LayoutError(f"{path}: net {name} names unknown instance {inst}")

    def error(self, number, line):
        raise LayoutError(f"{self.path}:{number}: unparsed line: {line.strip()[:120]}")

    def read(self, nets):
        seen = set()
        for number, line in self.lines:
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            word = text.split()[0]
            if word == "END" and text.split()[1:2] == ["DESIGN"]:
                seen.add("END")
                break
            if word in SKIPPED or (word == "NETS" and not nets):
                self.skip(word)
            elif word in ("COMPONENTS", "PINS", "NETS"):
                match = re.match(r"^\S+\s+(\d+)\s*;$", text)
                if not match:
                    self.error(number, line)
                found = {"COMPONENTS": self.read_components, "PINS": self.read_pins, "NETS": self.read_nets}[word]()
                if found != int(match.group(1)):
                    raise LayoutError(f"{self.path}:{number}: {word} declares {match.group(1)}, holds {found}")
            elif word in HEADER:
                self.read_header(number, text)
            else:
                self.error(number, line)
            seen.add(word)
        for required in ("UNITS", "DIEAREA", "COMPONENTS", "PINS", "END") + (("NETS",) if nets else ()):
            if required not in seen:
                raise LayoutError(f"{self.path}: no {'END DESIGN' if required == 'END' else required}")

    def read_header(self, number, text):
        if text.startswith("UNITS"):
            match = re.match(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
            if not match:
                self.error(number, text)
            self.units = float(match.group(1))
        elif text.startswith("DIEAREA"):
            match = BOX.match(text)
            if not match:
                self.error(number, text)
            self.die = [int(value) / self.units for value in match.groups()]
        elif text.startswith("ROW"):
            match = ROW.match(text)
            if not match:
                self.error(number, text)
            site, x, y, count_x, count_y, step_x, step_y = match.groups()
            self.rows.append((site, int(x) / self.units, int(y) / self.units,
                              int(count_x) * int(step_x) / self.units))

    def skip(self, section):
        for number, line in self.lines:
            if line.split()[:2] == ["END", section]:
                return
        raise LayoutError(f"{self.path}: section {section} has no END")

    def statements(self, section):
        """Statements of a section, each joined over its lines."""
        parts = []
        for number, line in self.lines:
            text = line.strip()
            if not text:
                continue
            if text.split()[:2] == ["END", section]:
                if parts:
                    self.error(number, " ".join(parts))
                return
            if not parts and not text.startswith("-"):
                self.error(number, line)
            parts.append(text)
            if text.endswith(";"):
                yield number, " ".join(parts)
                parts = []
        raise LayoutError(f"{self.path}: section {section} has no END")

    def read_components(self):
        for number, text in self.statements("COMPONENTS"):
            match = COMPONENT.match(text)
            if not match:
                self.error(number, text)
            name, master, rest = match.groups()
            place = PLACEMENT.search(rest)
            if place is None and "UNPLACED" not in rest:
                self.error(number, text)
            x = int(place.group(2)) / self.units if place else None
            y = int(place.group(3)) / self.units if place else None
            self.cells[name] = Cell(name, master, x, y, place.group(4) if place else None)
        return len(self.cells)

    def read_pins(self):
        for number, text in self.statements("PINS"):
            words = text.split()
            net = re.search(r"\+\s*NET\s+(\S+)", text)
            direction = re.search(r"\+\s*DIRECTION\s+(\S+)", text)
            if len(words) < 2 or net is None:
                self.error(number, text)
            use = re.search(r"\+\s*USE\s+(\S+)", text)
            place = PLACEMENT.search(text)
            self.ports[words[1]] = {
                "net": net.group(1),
                "direction": direction.group(1) if direction else "INPUT",
                "use": use.group(1) if use else "SIGNAL",
                "place": (int(place.group(2)) / self.units, int(place.group(3)) / self.units) if place else None,
            }
        return len(self.ports)

    def read_nets(self):
        # Members come first in a net, up to its first property; the routes that
        # follow are passed over.
        name, members, open_list = None, None, False
        for number, line in self.lines:
            text = line.strip()
            if not text:
                continue
            if text.split()[:2] == ["END", "NETS"]:
                if name is not None:
                    self.error(number, line)
                return len(self.members)
            if text.startswith("- "):
                if name is not None:
                    self.error(number, line)
                words = text.split(None, 2)
                name, members, open_list = words[1], [], True
                text = words[2] if len(words) > 2 else ""
            elif name is None:
                self.error(number, line)
            elif not (text.startswith("(") and open_list or text.startswith("+") or text.startswith("NEW ")
                      or text == ";"):
                self.error(number, line)
            if open_list:
                parts = re.split(r"(?:^|\s)\+\s", text, maxsplit=1)
                head = parts[0].rstrip().rstrip(";")
                if not CONNECTIONS.match(head):
                    self.error(number, line)
                members.extend(CONNECTION.findall(head))
                open_list = len(parts) == 1
            if text.endswith(";"):
                self.members[name] = members
                for inst, pin in members:
                    if inst != "*":
                        self.net_of[(inst, pin)] = name
                name = None
        raise LayoutError(f"{self.path}: section NETS has no END")

    # ------------------------------------------------------------------------
    # Derived figures
    # ------------------------------------------------------------------------
    def row_height(self):
        heights = sorted({y for site, x, y, width in self.rows})
        steps = [upper - lower for lower, upper in zip(heights, heights[1:]) if upper > lower]
        return min(steps) if steps else 0.27

    def core_area(self):
        return sum(width for site, x, y, width in self.rows) * self.row_height()

    def driver(self, net):
        """Instance and pin that drive a net, ("PIN", port) for an input port."""
        for inst, pin in self.members.get(net, []):
            if inst == "PIN":
                if self.ports[pin]["direction"] == "INPUT":
                    return inst, pin
            elif inst != "*" and self.cells[inst].master.pins.get(pin) in ("OUTPUT", "INOUT"):
                return inst, pin
        return None

    def loads(self, net):
        found = []
        for inst, pin in self.members.get(net, []):
            if inst == "PIN":
                if self.ports[pin]["direction"] != "INPUT":
                    found.append((inst, pin))
            elif inst != "*" and self.cells[inst].master.pins.get(pin) == "INPUT":
                found.append((inst, pin))
        return found


def flavour(master_name):
    match = re.search(r"_ASAP7_75t_(L|R|SL)$", master_name)
    return match.group(1) if match else None


def is_register(master):
    return "CLK" in master.pins and not master.name.startswith("ICG") and master.standard


def clock_port(layout, inst, pin="CLK"):
    """Clock port behind a clock pin, through buffers, inverters and gates."""
    net = layout.net_of.get((inst, pin))
    for _ in range(256):
        if net is None:
            return None
        source = layout.driver(net)
        if source is None:
            return None
        if source[0] == "PIN":
            return source[1]
        master = layout.cells[source[0]].master
        if master.name.startswith("ICG"):
            net = layout.net_of.get((source[0], "CLK"))
        elif BUFFER.match(master.name) or INVERTER.match(master.name):
            net = layout.net_of.get((source[0], "A"))
        else:
            return None
    return None


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
def write_table(path, header, rows):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(header)
        writer.writerows(rows)


def print_table(header, rows):
    text = [[str(value) for value in row] for row in [header] + list(rows)]
    widths = [max(len(row[column]) for row in text) for column in range(len(header))]
    for index, row in enumerate(text):
        print("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
        if index == 0:
            print("  ".join("-" * width for width in widths))
