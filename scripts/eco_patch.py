#!/usr/bin/env python3
# ============================================================================
# eco_patch.py
# Functional patch of a layout netlist from a new synthesis
# ============================================================================
"""Copies the next-state logic of changed registers into a layout netlist.

For each register named by --register, the combinational cone in front of
its D pin is taken from the new synthesized netlist back to register
outputs, ports and macro pins, copied into the layout netlist under new
names, and joined to the layout's nets of the same registers, ports and
macro pins. Each such register's D pin then takes the copied cone. Gates of
the layout that drive nothing afterwards are removed, repeatedly, so that
the old cones go. Registers keep their names in both netlists, while gate
and net names do not match between two syntheses.
"""
import argparse
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        start = text.index("module ")
        end = text.rindex("endmodule")
        self.head = text[:start]
        header_end = text.index(";", start) + 1
        self.header = text[start:header_end]
        self.statements = [s for s in text[header_end:end].split(";")]
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.order = []
        self.aliases = []
        for index, statement in enumerate(self.statements):
            body = statement.strip()
            if not body:
                continue
            word = body.split(None, 1)[0]
            if word in ("input", "output", "inout"):
                names = declared(body)
                (self.inputs if word == "input" else self.outputs).update(names)
            elif word == "wire":
                continue
            elif word == "assign":
                left, right = body[len("assign"):].split("=", 1)
                self.aliases.append((net_name(left), net_name(right)))
            else:
                match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", body, re.S)
                if not match:
                    sys.exit(f"eco_patch: {path}: unparsed statement {body[:80]!r}")
                master, name, pins = match.groups()
                connections = {}
                for pin, expression in CONNECTION.findall(pins):
                    nets = bits(expression)
                    if len(nets) == 1:
                        connections[pin] = nets[0]
                    else:
                        for position, net in enumerate(reversed(nets)):
                            connections[f"{pin}[{position}]"] = net
                self.instances[name] = [master, connections, index]
                self.order.append(name)


def declared(body):
    words = body.replace(",", " ").split()[1:]
    width = None
    names = []
    for word in words:
        if word.startswith("["):
            high, low = (int(x) for x in word.strip("[]").split(":"))
            width = range(min(high, low), max(high, low) + 1)
            continue
        if width is None:
            names.append(word)
        else:
            names.extend(f"{word}[{bit}]" for bit in width)
    return names


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text.split()[0]
    return re.sub(r"\s+", "", text)


def bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        inner = expression[1:-1]
        return [net_name(part) for part in re.split(r"(?<!\\)\s*,\s*", inner) if part.strip()]
    return [net_name(expression)]


def lef_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[(macro, pin)] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def is_output(directions, master, pin):
    direction = directions.get((master, pin))
    if direction is None:
        sys.exit(f"eco_patch: no direction for {master} pin {pin}")
    return direction == "OUTPUT"


def drivers_and_loads(netlist, directions):
    drivers = {}
    loads = {}
    for name in netlist.inputs:
        drivers[name] = ("port", name)
    for name in netlist.outputs:
        loads.setdefault(name, []).append(("port", name))
    for name, (master, connections, _) in netlist.instances.items():
        for pin, net in connections.items():
            if is_output(directions, master, pin):
                if net in drivers:
                    sys.exit(f"eco_patch: {net} has two drivers")
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    for left, right in netlist.aliases:
        loads.setdefault(right, []).append(("assign", left))
    return drivers, loads


def odb_name(name):
    """Name of an instance or net as the layout database holds it."""
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


def matches(name, pattern):
    """Name against a pattern in which * is the only wildcard."""
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name) is not None


def combinational(master):
    return bool(CELL.search(master)) and not SEQUENTIAL.match(master)


def family(master):
    """Cell function without drive strength and threshold voltage."""
    return re.sub(r"(x\d+(p\d+)?f?|xp\d+)?_ASAP7_75t_(R|L|SL)$", "", master)


TRANSPARENT = re.compile(r"^(BUF|HB\d)")


class Signatures:
    """Structural names of nets, from registers, ports and macro pins on.

    Buffers pass their input's name, two inverters in a row cancel, and the
    inputs of a pin group (A1, A2; B1, B2) are taken in any order, so that
    the same logic after the layout's repair gets the same name.
    """

    def __init__(self, netlist, directions, rtl_name):
        self.netlist = netlist
        self.directions = directions
        self.rtl_name = rtl_name
        self.drivers, _ = drivers_and_loads(netlist, directions)
        self.memo = {}

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            driver = self.drivers.get(current)
            if driver is None:
                self.memo[current] = ("undriven", current)
                stack.pop()
                continue
            instance, pin = driver
            if instance == "port":
                self.memo[current] = ("port", pin)
                stack.pop()
                continue
            master, connections, _ = self.netlist.instances[instance]
            if not combinational(master):
                self.memo[current] = ("cell", self.rtl_name(instance), pin)
                stack.pop()
                continue
            inputs = [(p, n) for p, n in connections.items()
                      if not is_output(self.directions, master, p)]
            missing = [n for _, n in inputs if n not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            kind = family(master)
            if TRANSPARENT.match(kind) and len(inputs) == 1:
                value = self.memo[inputs[0][1]]
            elif kind.startswith("INV") and len(inputs) == 1 and self.memo[inputs[0][1]][0] == "INV":
                value = self.memo[inputs[0][1]][1]
            elif kind.startswith("INV") and len(inputs) == 1:
                value = ("INV", self.memo[inputs[0][1]])
            else:
                groups = {}
                for p, n in inputs:
                    groups.setdefault(re.sub(r"\d+$", "", p), []).append(self.memo[n])
                value = (kind, pin, tuple(sorted((g, tuple(sorted(v, key=repr))) for g, v in groups.items())))
            self.memo[current] = value
            stack.pop()
        return self.memo[net]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="netlist written from the layout")
    parser.add_argument("--new", required=True, help="synthesized netlist of the change")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--register", nargs="+", required=True,
                        help="RTL names of the changed registers, * allowed")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--edits", help="the same patch as a list of edits of the layout")
    args = parser.parse_args()

    directions = lef_directions(args.lef)
    layout = Netlist(args.layout)
    new = Netlist(args.new)
    new_drivers, _ = drivers_and_loads(new, directions)
    layout_drivers, _ = drivers_and_loads(layout, directions)

    def rtl_name(instance):
        return re.sub(r"\$_[A-Z0-9]+_[A-Z0-9]+_$", "", instance.lstrip("\\"))

    targets = [name for name, (master, _, _) in new.instances.items()
               if SEQUENTIAL.match(master) and any(matches(rtl_name(name), pattern)
                                                  for pattern in args.register)]
    for pattern in args.register:
        if not any(matches(rtl_name(name), pattern) for name in targets):
            sys.exit(f"eco_patch: no register matches {pattern}")

    # Boundary nets of the new netlist in terms of the layout's nets
    def layout_net(net):
        driver = new_drivers.get(net)
        if driver is None:
            sys.exit(f"eco_patch: {net} has no driver in the new netlist")
        instance, pin = driver
        if instance == "port":
            if pin not in layout.inputs:
                sys.exit(f"eco_patch: input {pin} is not in the layout")
            return pin
        if instance not in layout.instances:
            sys.exit(f"eco_patch: {instance} is not in the layout")
        connections = layout.instances[instance][1]
        if pin not in connections:
            sys.exit(f"eco_patch: {instance} has no pin {pin} in the layout")
        return connections[pin]

    # Logic that the layout already has is used where it stands.
    new_names = Signatures(new, directions, rtl_name)
    layout_names = Signatures(layout, directions, rtl_name)
    existing = {}
    for name in layout.order:
        master, connections, _ = layout.instances[name]
        if not combinational(master):
            continue
        for pin, net in connections.items():
            if is_output(directions, master, pin):
                existing.setdefault(layout_names.of(net), net)
    reused = 0

    cone = []
    seen = set()
    mapping = {}
    counter = 0

    def visit(net):
        nonlocal counter, reused
        if net in mapping:
            return mapping[net]
        driver = new_drivers.get(net)
        if driver is None or driver[0] == "port" or not combinational(new.instances[driver[0]][0]):
            mapping[net] = layout_net(net)
            return mapping[net]
        signature = new_names.of(net)
        if signature in existing:
            mapping[net] = existing[signature]
            reused += 1
            return mapping[net]
        mapping[net] = f"{args.prefix}n{counter}"
        counter += 1
        instance = driver[0]
        if instance not in seen:
            seen.add(instance)
            master, connections, _ = new.instances[instance]
            for pin, input_net in connections.items():
                if not is_output(directions, master, pin):
                    visit(input_net)
            cone.append(instance)
        return mapping[net]

    rewired = {}
    for target in targets:
        if target not in layout.instances:
            sys.exit(f"eco_patch: register {target} is not in the layout")
        master, connections, _ = new.instances[target]
        rewired[target] = visit(connections["D"])

    # Copied gates
    new_statements = []
    new_wires = sorted({net for net in mapping.values() if net.startswith(args.prefix)})
    for position, instance in enumerate(cone):
        master, connections, _ = new.instances[instance]
        pins = []
        for pin, net in connections.items():
            if is_output(directions, master, pin):
                target = mapping.get(net)
                if target is None:
                    target = f"{args.prefix}open{position}_{pin}"
                    new_wires.append(target)
                pins.append(f".{pin}({target})")
            else:
                pins.append(f".{pin}({mapping[net]})")
        new_statements.append(f"\n {master} {args.prefix}{position} ({', '.join(pins)})")

    # Rewired registers
    edits = [f"net\t{net}" for net in new_wires]
    for position, instance in enumerate(cone):
        master, connections, _ = new.instances[instance]
        edits.append(f"cell\t{args.prefix}{position}\t{master}")
        for pin, net in connections.items():
            if is_output(directions, master, pin):
                target_net = mapping.get(net, f"{args.prefix}open{position}_{pin}")
            else:
                target_net = mapping[net]
            edits.append(f"pin\t{args.prefix}{position}\t{pin}\t{odb_name(target_net)}")
    for target, net in rewired.items():
        layout.instances[target][1]["D"] = net
        edits.append(f"pin\t{odb_name(target)}\tD\t{odb_name(net)}")

    # Dead gates of the layout. The copied gates and the rewired registers
    # load the layout nets that they use.
    used = set(rewired.values())
    for instance in cone:
        master, connections, _ = new.instances[instance]
        used.update(mapping[net] for pin, net in connections.items()
                    if not is_output(directions, master, pin))
    removed = set()
    while True:
        _, loads = drivers_and_loads_without(layout, directions, removed)
        for net in used:
            loads.setdefault(net, []).append(("eco", net))
        dead = []
        for name in layout.order:
            if name in removed:
                continue
            master, connections, _ = layout.instances[name]
            if not combinational(master) or master.startswith("TIE"):
                continue
            outputs = [net for pin, net in connections.items() if is_output(directions, master, pin)]
            if outputs and all(not loads.get(net) for net in outputs):
                dead.append(name)
        if not dead:
            break
        removed.update(dead)

    # Output
    statements = list(layout.statements)
    for name in layout.order:
        master, connections, index = layout.instances[name]
        if name in removed:
            statements[index] = ""
        elif name in rewired:
            pins = ", ".join(f".{pin}({net})" for pin, net in connections.items())
            statements[index] = f"\n {master} {name} ({pins})"
    body = ";".join(statement for statement in statements if statement != "")
    with open(args.out, "w") as handle:
        # New nets are declared ahead of every use.
        handle.write(layout.head + layout.header)
        handle.write("".join(f"\n wire {net};" for net in new_wires))
        handle.write(body.rstrip())
        handle.write(";".join(new_statements) + ";\nendmodule\n")

    for name in sorted(removed):
        edits.append(f"remove\t{odb_name(name)}")
    if args.edits:
        with open(args.edits, "w") as handle:
            handle.write("\n".join(edits) + "\n")

    with open(args.report, "w") as handle:
        handle.write(f"registers\t{len(targets)}\n")
        handle.write(f"copied\t{len(cone)}\n")
        handle.write(f"removed\t{len(removed)}\n")
        handle.write(f"reused\t{reused}\n")
        for name in sorted(targets):
            handle.write(f"register\t{name.lstrip(chr(92))}\n")
        for name in sorted(removed):
            handle.write(f"removed\t{name.lstrip(chr(92))}\t{layout.instances[name][0]}\n")
    print(f"eco_patch: {len(targets)} registers, {len(cone)} gates copied, {reused} nets of the layout used, "
          f"{len(removed)} layout gates removed")


def drivers_and_loads_without(netlist, directions, removed):
    loads = {}
    for name in netlist.outputs:
        loads.setdefault(name, []).append(("port", name))
    for name, (master, connections, _) in netlist.instances.items():
        if name in removed:
            continue
        for pin, net in connections.items():
            if not is_output(directions, master, pin):
                loads.setdefault(net, []).append((name, pin))
    for left, right in netlist.aliases:
        loads.setdefault(right, []).append(("assign", left))
    return None, loads


if __name__ == "__main__":
    main()
