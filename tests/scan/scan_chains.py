#!/usr/bin/env python3
# ============================================================================
# scan_chains.py
# Chain list of a routed netlist for the shift testbench
# ============================================================================

import argparse
import os
import re
import sys

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_\w+$")
OTHER_FLOP = re.compile(r"^DFF\w*_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)

# Scan bit 6N + k of the top is chain k of partition N (Cliffrose-SWC:
# Ports, Registers and Timing, section 1.1).
PARTITION_CHAINS = 6


def fail(message):
    print(f"scan_chains.py: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    """An instance or net name without the escapes of Verilog or Tcl."""
    return name[1:] if name.startswith("\\") else name


# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # port -> (direction, width)
        self.widths = {}       # net -> (msb, lsb)
        self.instances = {}    # instance -> (cell, {pin: [bit nets]})
        self.assigns = []      # (left, right) bit nets


def tokens(text):
    for token in TOKEN.findall(text):
        if not token.startswith("//") and not token.startswith("/*"):
            yield token


def read_netlist(path):
    if not os.path.isfile(path):
        fail(f"missing netlist {path}")
    stream = list(tokens(open(path).read()))
    modules = {}
    position = 0

    def take(expected=None):
        nonlocal position
        token = stream[position]
        if expected is not None and token != expected:
            fail(f"{path}: {expected!r} expected, {token!r} found")
        position += 1
        return token

    def peek():
        return stream[position]

    def expression(module):
        """The bit nets of a connection, most significant first."""
        token = take()
        if token == "{":
            bits = []
            while True:
                bits += expression(module)
                if take() == "}":
                    return bits
        if token[0].isdigit():
            match = re.match(r"(\d+)'[bB]([01xXzZ_]+)$", token)
            if not match:
                fail(f"{path}: constant {token} not read")
            value = match.group(2).replace("_", "")
            return [f"1'b{bit}" for bit in value.rjust(int(match.group(1)), "0")]
        name = token
        if peek() == "[":
            take("[")
            msb = int(take())
            if peek() == ":":
                take(":")
                lsb = int(take())
                take("]")
                step = -1 if msb >= lsb else 1
                return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            take("]")
            return [f"{name}[{msb}]"]
        if name in module.widths:
            msb, lsb = module.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    while position < len(stream):
        if take() != "module":
            continue
        module = Module(take())
        while take() != ";":
            pass
        while True:
            word = take()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                width = None
                if peek() == "[":
                    take("[")
                    msb = int(take())
                    take(":")
                    lsb = int(take())
                    take("]")
                    width = (msb, lsb)
                while True:
                    name = take()
                    if width:
                        module.widths[name] = width
                    if word != "wire":
                        module.ports[name] = (word, width)
                    if take() == ";":
                        break
            elif word == "assign":
                left = expression(module)
                take("=")
                right = expression(module)
                take(";")
                if len(left) != len(right):
                    fail(f"{path}: assign of unequal widths")
                module.assigns += list(zip(left, right))
            else:
                cell, name = word, take()
                take("(")
                pins = {}
                while peek() != ")":
                    take(".")
                    pin = take()
                    take("(")
                    pins[pin] = expression(module) if peek() != ")" else []
                    take(")")
                    if peek() == ",":
                        take(",")
                take(")")
                take(";")
                module.instances[plain(name)] = (cell, pins)
        modules[module.name] = module
    return modules


def read_outputs(paths):
    """Output pins of every cell or macro model, from its module header."""
    outputs = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"missing model {path}")
        text = open(path).read()
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.M | re.S):
            names = set()
            for declared in re.finditer(r"\boutput\b(?:\s+(?:reg|wire|logic))?\s*(?:\[[^\]]*\])?\s*"
                                        r"([A-Za-z_]\w*(?:\s*,\s*[A-Za-z_]\w*)*)", match.group(2)):
                names.update(name.strip() for name in declared.group(1).split(","))
            outputs[match.group(1)] = names - {"input", "output", "inout"}
    return outputs


# ----------------------------------------------------------------------------
# Chain record
# ----------------------------------------------------------------------------
def read_record(path):
    if not os.path.isfile(path):
        fail(f"missing chain record {path}")
    chains = {}
    lines = open(path).read().splitlines()
    if not lines or lines[0].split() != ["chain", "domain", "flops", "first", "last"]:
        fail(f"{path}: no chain header")
    for number, line in enumerate(lines[1:], start=2):
        words = line.split()
        if not words:
            continue
        if len(words) != 5 or not words[0].isdigit() or not words[2].isdigit():
            fail(f"{path}:{number}: line not read: {line}")
        chains[int(words[0])] = {
            "domain": words[1],
            "length": int(words[2]),
            "first": words[3].replace("\\", ""),
            "last": words[4].replace("\\", ""),
        }
    if not chains:
        fail(f"{path}: no chains")
    return chains


def read_order(path):
    """Flops of every chain from scan_in on, as the stitcher wrote them."""
    if not os.path.isfile(path):
        fail(f"missing chain order {path}")
    chains = {}
    lines = open(path).read().splitlines()
    if not lines or lines[0].split() != ["chain", "position", "flop"]:
        fail(f"{path}: no order header")
    for number, line in enumerate(lines[1:], start=2):
        words = line.split()
        if not words:
            continue
        if len(words) != 3 or not words[0].isdigit() or not words[1].isdigit():
            fail(f"{path}:{number}: line not read: {line}")
        flops = chains.setdefault(int(words[0]), [])
        if int(words[1]) != len(flops):
            fail(f"{path}:{number}: position {words[1]} of chain {words[0]} follows position {len(flops) - 1}")
        flops.append(words[2].replace("\\", ""))
    if not chains:
        fail(f"{path}: no chains")
    return chains


def order_faults(traced, ordered, record):
    """Differences between a traced chain, its stitching order and its record."""
    notes = []
    ends = tuple(plain(flop.split("/")[-1]) for flop in (ordered[0], ordered[-1]))
    if len(ordered) != record["length"] or ends != (record["first"], record["last"]):
        notes.append(f"the stitching order holds {len(ordered)} flops from {ends[0]} to {ends[1]}, "
                     f"the record {record['length']} from {record['first']} to {record['last']}")
    if traced == ordered:
        return notes
    off = [position for position in range(min(len(traced), len(ordered))) if traced[position] != ordered[position]]
    if len(traced) != len(ordered):
        notes.append(f"{len(traced)} flops traced where the stitching order has {len(ordered)}")
    if off:
        first = off[0]
        notes.append(f"{len(off)} of {len(ordered)} flops off the stitching order, first at position {first}: "
                     f"{plain(traced[first])} where the order has {plain(ordered[first])}")
    return notes


def marked_positions(length, marks):
    """Positions checked in the simulation: every one, or marks spread from end to end."""
    if marks == 0 or marks >= length:
        return list(range(length))
    return sorted({round(index * (length - 1) / (marks - 1)) for index in range(marks)})


# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------
class Level:
    """Drivers of every net of one module."""

    def __init__(self, module, outputs):
        self.module = module
        self.drivers = {}
        self.shorted = set()
        self.clocks = {}
        for name, (direction, width) in module.ports.items():
            if direction == "input":
                for bit in self.bits(name, width):
                    self.drivers[bit] = ("port", name, bit)
        for left, right in module.assigns:
            self.drivers[left] = ("assign", right, None)
        self.scan_flops = []
        for name, (cell, pins) in module.instances.items():
            if cell not in outputs:
                fail(f"no model gives the pins of {cell} ({name})")
            if SCAN_FLOP.match(cell):
                self.scan_flops.append(name)
            for pin, nets in pins.items():
                if pin in outputs[cell]:
                    for index, net in enumerate(nets):
                        if net in self.drivers:
                            self.shorted.add(net)
                        self.drivers[net] = ("cell", name, (pin, len(nets) - 1 - index))

    @staticmethod
    def bits(name, width):
        if width is None:
            return [name]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def clock_port(self, flop):
        """The input port behind the clock pin of a flop, or a fault."""
        net = self.pin_net(flop, "CLK", 0)
        passed = []
        while net not in self.clocks:
            if net in passed:
                self.clocks[net] = "a loop"
                break
            passed.append(net)
            driver = self.drivers.get(net) if net else None
            if driver is None or net in self.shorted:
                self.clocks[net] = "no clock"
                break
            kind, name, detail = driver
            if kind == "port":
                self.clocks[net] = name
                break
            if kind == "assign":
                net = name
                continue
            cell = self.module.instances[name][0]
            if CLOCK_GATE.match(cell):
                net = self.pin_net(name, "CLK", 0)
            elif BUFFER.match(cell) or INVERTER.match(cell):
                net = self.pin_net(name, "A", 0)
            else:
                self.clocks[net] = f"{cell} {plain(name)}"
                break
        for step in passed:
            self.clocks[step] = self.clocks[net]
        return self.clocks[net]

    def pin_net(self, instance, pin, bit):
        nets = self.module.instances[instance][1].get(pin, [])
        if not nets:
            return None
        return nets[len(nets) - 1 - bit]


def trace(level, bit, partitions):
    """Walk back from scan_out[bit] to its scan input.

    Gives the flops from input to output, for each the number of inverting
    cells between its output and scan_out, the number of inverting cells in
    all (flops and inverters), the scan input reached (or None), the
    partition chains passed and a fault, empty when the walk ended on a scan
    input. partitions maps a partition's module to the traces of its chains.
    """
    flops, downstream, inverting, route = [], [], 0, []
    net = f"scan_out[{bit}]"
    last = net
    seen = set()

    def result(source, fault):
        return {"flops": flops[::-1], "downstream": downstream[::-1], "inverting": inverting,
                "source": source, "route": route, "fault": fault}

    while True:
        if net is None:
            return result(None, f"the chain input of {plain(last)} is open")
        if net in seen:
            return result(None, f"loop at net {plain(net)}")
        seen.add(net)
        if net.startswith("1'b"):
            return result(None, f"link tied to {net}")
        driver = level.drivers.get(net)
        if driver is None:
            return result(None, f"net {plain(net)} has no driver")
        if net in level.shorted:
            return result(None, f"net {plain(net)} has more than one driver")
        kind, name, detail = driver
        if kind == "port":
            match = re.match(r"scan_in\[(\d+)\]$", detail)
            if not match:
                return result(None, f"link comes from input {detail}")
            return result(int(match.group(1)), "")
        if kind == "assign":
            net = name
            continue
        cell = level.module.instances[name][0]
        pin, index = detail
        last = name
        if SCAN_FLOP.match(cell) and pin == "QN":
            flops.append(name)
            downstream.append(inverting)
            inverting += 1
            net = level.pin_net(name, "SI", 0)
        elif BUFFER.match(cell):
            net = level.pin_net(name, "A", 0)
        elif INVERTER.match(cell):
            inverting += 1
            net = level.pin_net(name, "A", 0)
        elif cell in partitions and pin == "scan_out":
            inner = partitions[cell][index]
            if inner["fault"]:
                return result(None, f"{name} chain {index}: {inner['fault']}")
            flops += [f"{name}/{flop}" for flop in reversed(inner["flops"])]
            downstream += [inverting + count for count in reversed(inner["downstream"])]
            inverting += inner["inverting"]
            route.append((name, index))
            net = level.pin_net(name, "scan_in", inner["source"])
        else:
            return result(None, f"link comes from {cell} {plain(name)} pin {pin}")


def trace_level(level, bits, partitions):
    return {bit: trace(level, bit, partitions) for bit in bits}


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
def sv_string(text):
    return '"' + text.replace("\\", "\\\\").replace('"', '\\"') + '"'


def sv_array(kind, name, values, size="CHAINS"):
    lines = [f"  {kind} {name} [{size}] = '{{"]
    lines += [f"    {value}," for value in values[:-1]] + [f"    {values[-1]}", "  };"]
    return lines


def main():
    parser = argparse.ArgumentParser(description="chain list of a routed netlist")
    parser.add_argument("--netlist", required=True, help="routed netlist of the level")
    parser.add_argument("--record", required=True, help="chain record of the level")
    parser.add_argument("--order", required=True, help="stitching order of the level")
    parser.add_argument("--partition", help="routed netlist of the partition that the level holds")
    parser.add_argument("--partition-record", help="chain record of the partition")
    parser.add_argument("--partition-order", help="stitching order of the partition")
    parser.add_argument("--marks", type=int, default=0,
                        help="flops per chain whose place the simulation checks, 0 for every flop")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--out", required=True, help="SystemVerilog include to write")
    args = parser.parse_args()
    if args.marks < 0 or args.marks == 1:
        fail("--marks takes 0 or at least 2")

    outputs = read_outputs(args.models)
    record = read_record(args.record)
    order = read_order(args.order)

    # Partition chains
    partitions = {}
    partition_record = {}
    partition_order = {}
    partition_levels = {}
    if args.partition:
        if not args.partition_record or not args.partition_order:
            fail("--partition needs --partition-record and --partition-order")
        partition_record = read_record(args.partition_record)
        partition_order = read_order(args.partition_order)
        for name, module in read_netlist(args.partition).items():
            outputs[name] = {port for port, (direction, _) in module.ports.items() if direction == "output"}
            level = Level(module, outputs)
            bits = range(level.module.ports["scan_out"][1][0] + 1)
            partitions[name] = trace_level(level, bits, {})
            partition_levels[name] = level

    modules = read_netlist(args.netlist)
    tops = [module for module in modules.values() if module.name not in partitions]
    if len(tops) != 1:
        fail(f"{args.netlist}: one module expected, {len(tops)} found")
    level = Level(tops[0], outputs)
    if "scan_out" not in level.module.ports:
        fail(f"{args.netlist}: no scan_out port")
    chains = level.module.ports["scan_out"][1][0] + 1
    traces = trace_level(level, range(chains), partitions)
    for bit in order:
        if bit not in record:
            fail(f"{args.order}: chain {bit} is not in the record")

    # Expected length, domain and order of each chain, with the trace's faults
    lengths, domains, routes, faults, orders = [], [], [], [], []
    for bit in range(chains):
        found = traces[bit]
        notes = []
        if found["fault"]:
            notes.append(found["fault"])
        elif found["source"] != bit:
            notes.append(f"scan_out[{bit}] is reached from scan_in[{found['source']}]")
        if bit in record:
            entry = record[bit]
            ordered = order.get(bit)
            if found["route"]:
                notes.append(f"chain of the level runs through {found['route'][0][0]}")
        elif partition_record:
            entry = partition_record.get(bit % PARTITION_CHAINS)
            instance = f"u_port{bit // PARTITION_CHAINS}"
            inner = partition_order.get(bit % PARTITION_CHAINS)
            ordered = [f"{instance}/{flop}" for flop in inner] if inner else None
            expected = (instance, bit % PARTITION_CHAINS)
            if not found["fault"] and found["route"] != [expected]:
                taken = ", ".join(f"{name} chain {index}" for name, index in found["route"]) or "no partition"
                notes.append(f"runs through {taken}, not {expected[0]} chain {expected[1]}")
        else:
            entry = None
        if entry is None:
            fail(f"scan_out[{bit}] has no chain in the records")
        if not ordered:
            fail(f"scan_out[{bit}] has no chain in the stitching orders")
        lengths.append(entry["length"])
        domains.append(entry["domain"])
        routes.append(" ".join(f"{name}.{index}" for name, index in found["route"]) or "own")
        orders.append(ordered)

        # Clock of every flop against the record's domain
        clocks = {}
        for flop in found["flops"]:
            inner, _, name = flop.rpartition("/")
            owner = partition_levels[level.module.instances[inner][0]] if inner else level
            clock = owner.clock_port(name)
            clocks[clock] = clocks.get(clock, 0) + 1
        strangers = {clock: count for clock, count in clocks.items() if clock != entry["domain"]}
        if strangers:
            notes.append(", ".join(f"{count} flop{'s' if count > 1 else ''} clocked from {clock}"
                                   for clock, count in sorted(strangers.items()))
                         + f", not {entry['domain']}")

        # Ends of the chain against the record
        if not found["fault"] and found["flops"]:
            first, last = (plain(flop.split("/")[-1]) for flop in (found["flops"][0], found["flops"][-1]))
            if (first, last) != (entry["first"], entry["last"]):
                notes.append(f"trace ends on {first} and {last}, "
                             f"the record on {entry['first']} and {entry['last']}")

        # Every flop against the stitching order
        notes += order_faults(found["flops"], ordered, entry)
        faults.append("; ".join(notes))

    # Scan flops on no traced chain
    every = list(level.scan_flops)
    other_flops = sum(1 for cell, _ in level.module.instances.values() if OTHER_FLOP.match(cell))
    for name, (cell, _) in level.module.instances.items():
        if cell in partition_levels:
            inner = partition_levels[cell]
            every += [f"{name}/{flop}" for flop in inner.scan_flops]
            other_flops += sum(1 for kind, _ in inner.module.instances.values() if OTHER_FLOP.match(kind))
    chained = set()
    for found in traces.values():
        chained.update(found["flops"])
    unchained = [plain(flop) for flop in every if flop not in chained]

    # Marked flops: the flop that the stitching order puts at each position,
    # and the polarity of the bit that the traced links bring there
    present = set(every)
    marks = []
    missing = 0
    for bit in range(chains):
        found = traces[bit]
        for position in marked_positions(len(orders[bit]), args.marks):
            flop = orders[bit][position]
            if flop not in present:
                missing += 1
                continue
            if found["source"] is not None and position < len(found["flops"]):
                upstream = found["inverting"] - found["downstream"][position] - 1
            else:
                upstream = position
            marks.append((bit, position, (upstream + 1) % 2, flop))
    if missing:
        fail(f"{missing} flops of the stitching orders are not in the netlist")

    recorded = sum(lengths)
    lines = [
        "// Written by tests/scan/scan_chains.py from the routed netlist, its chain record and stitching order",
        f"  localparam string LEVEL      = {sv_string(level.module.name)};",
        f"  localparam int    CHAINS     = {chains};",
        f"  localparam int    SCAN_FLOPS = {len(every)};",
        f"  localparam int    RECORDED   = {recorded};",
        f"  localparam int    TRACED     = {len(chained)};",
        f"  localparam int    NON_SCAN   = {other_flops};",
        f"  localparam int    UNCHAINED  = {len(unchained)};",
        f"  localparam int    LONGEST    = {max(lengths)};",
        f"  localparam int    MARKS      = {len(marks)};",
        "",
    ]
    lines += sv_array("int", "chain_length", [str(length) for length in lengths])
    lines += sv_array("bit", "chain_inverts", [f"1'b{traces[bit]['inverting'] % 2}" for bit in range(chains)])
    lines += sv_array("int", "chain_traced", [str(len(traces[bit]["flops"])) for bit in range(chains)])
    lines += sv_array("int", "chain_inverters",
                      [str(traces[bit]["inverting"] - len(traces[bit]["flops"])) for bit in range(chains)])
    lines += sv_array("string", "chain_domain", [sv_string(domain) for domain in domains])
    lines += sv_array("string", "chain_route", [sv_string(route) for route in routes])
    lines += sv_array("string", "chain_fault", [sv_string(fault) for fault in faults])
    lines += ["", f"  string unchained [{max(1, len(unchained))}] = '{{"]
    shown = unchained or [""]
    lines += [f"    {sv_string(name)}," for name in shown[:-1]] + [f"    {sv_string(shown[-1])}", "  };"]

    # Mark tables and the flop outputs behind them
    lines += [""]
    for kind, name, values in (("int", "mark_chain", [str(mark[0]) for mark in marks]),
                               ("int", "mark_position", [str(mark[1]) for mark in marks]),
                               ("bit", "mark_inverts", [f"1'b{mark[2]}" for mark in marks]),
                               ("string", "mark_flop", [sv_string(plain(mark[3])) for mark in marks])):
        lines += sv_array(kind, name, values, "MARKS")
    lines += ["", "  wire mark_output [MARKS];"]
    for index, (_, _, _, flop) in enumerate(marks):
        inner, _, name = flop.rpartition("/")
        path = f"dut.{inner + '.' if inner else ''}\\{name} .QN"
        lines.append(f"  assign mark_output[{index}] = {path};")
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    print(f"scan_chains: {level.module.name}, {chains} chains, {len(every)} scan flops, "
          f"{recorded} recorded, {len(chained)} traced, {len(unchained)} on no chain, {len(marks)} marked")
    for bit in range(chains):
        found = traces[bit]
        inverters = found["inverting"] - len(found["flops"])
        print(f"scan_chains: chain {bit}: {len(found['flops'])} flops and {inverters} inverters traced"
              + (f", {faults[bit]}" if faults[bit] else ""))


if __name__ == "__main__":
    main()
