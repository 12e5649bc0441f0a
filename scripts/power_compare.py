#!/usr/bin/env python3
# ============================================================================
# power_compare.py
# Top power of two layouts by cell family and load
# ============================================================================
import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}
KEYWORDS = {"module", "input", "output", "wire", "assign", "inout"}


def read_table(path):
    """Power table of the sign-off: instance, cell and total power in W."""
    rows = {}
    with open(path, encoding="utf-8") as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            sys.exit(f"power_compare: {path} is no power table")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"power_compare: {path}:{number} cannot be read")
            rows[fields[0]] = (fields[1], float(fields[-1]))
    if not rows:
        sys.exit(f"power_compare: {path} lists no instance")
    return rows


def family(name, cell):
    """Cell family; buffers by the name prefix of the step that added them."""
    if cell.startswith(("DECAP", "FILLER", "TAPCELL")):
        return None
    if re.match(r"(SDF|DFF|DHL|DLL)", cell):
        return "registers"
    if cell.startswith("ICG"):
        return "clock gates"
    if re.match(r"(BUF|INV|HB|CKINV)", cell):
        if name.startswith(("clkbuf", "clkload")):
            return "buffers: clock tree"
        match = re.match(r"([a-z_]+?)_?\d", name)
        return f"buffers: {match.group(1) if match else 'other'}"
    if "_ASAP7" not in cell:
        return "macros and partitions"
    return "logic: " + re.sub(r"x[0-9p]+_ASAP7.*", "", cell)


class Netlist:
    def __init__(self, path):
        with open(path, encoding="utf-8") as handle:
            text = handle.read()
        self.cells = {}
        self.outputs = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        for match in INSTANCE.finditer(text):
            cell, name, body = match.group(1), match.group(2).lstrip("\\"), match.group(3)
            if cell in KEYWORDS:
                continue
            self.cells[name] = cell
            for pin, net in PIN.findall(body):
                net = net.strip()
                if pin in OUTPUTS:
                    self.outputs[name].append(net)
                else:
                    self.loads[net].append(name)
        if not self.cells:
            sys.exit(f"power_compare: no instance read from {path}")

    def registers_fed(self, name, depth):
        """Register groups (unit.register) that a cell feeds within depth cells."""
        groups = set()
        seen = {name}
        frontier = [name]
        for _ in range(depth + 1):
            following = []
            for current in frontier:
                for net in self.outputs.get(current, []):
                    for load in self.loads.get(net, []):
                        if load in seen:
                            continue
                        seen.add(load)
                        cell = self.cells.get(load, "")
                        if re.match(r"(SDF|DFF|DHL|DLL)", cell) or "_ASAP7" not in cell:
                            match = re.match(r"(u_\w+\.[a-z_]+|u_\w+)", load)
                            groups.add(match.group(1) if match else "top")
                        else:
                            following.append(load)
            frontier = following
        return groups


def main():
    parser = argparse.ArgumentParser(description="Compares two layouts' top power by cell family.")
    parser.add_argument("--before", nargs=2, required=True, metavar=("NETLIST", "TABLE"))
    parser.add_argument("--after", nargs=2, required=True, metavar=("NETLIST", "TABLE"))
    parser.add_argument("--trace", default="", help="logic families to split by the registers they feed")
    parser.add_argument("--depth", type=int, default=6, help="cells between a traced cell and a register")
    parser.add_argument("--rows", type=int, default=20)
    args = parser.parse_args()

    layouts = []
    for netlist_path, table_path in (args.before, args.after):
        netlist = Netlist(netlist_path)
        table = read_table(table_path)
        missing = [name for name in netlist.cells if name not in table]
        if missing:
            sys.exit(f"power_compare: {len(missing)} cells of {netlist_path} have no power, e.g. {missing[0]}")
        layouts.append((netlist, table))

    totals = []
    for netlist, table in layouts:
        total = collections.defaultdict(lambda: [0, 0.0])
        for name, cell in netlist.cells.items():
            key = family(name, cell)
            if key is not None:
                total[key][0] += 1
                total[key][1] += table[name][1] * 1e3
        totals.append(total)
    keys = sorted(set(totals[0]) | set(totals[1]), key=lambda key: -abs(totals[1][key][1] - totals[0][key][1]))
    print(f"{'family':34s} {'cells':>7s} {'mW':>8s} {'cells':>7s} {'mW':>8s} {'change':>8s}")
    for key in keys[:args.rows]:
        before, after = totals[0][key], totals[1][key]
        print(f"{key:34s} {before[0]:7d} {before[1]:8.3f} {after[0]:7d} {after[1]:8.3f} {after[1] - before[1]:+8.3f}")

    families = [name for name in args.trace.split(",") if name]
    for label, (netlist, table) in zip(("before", "after"), layouts):
        if not families:
            break
        split = collections.defaultdict(lambda: [0, 0.0])
        for name, cell in netlist.cells.items():
            key = family(name, cell)
            if key is None or key.split(": ")[-1] not in families:
                continue
            groups = sorted(netlist.registers_fed(name, args.depth))
            target = ",".join(groups) if 0 < len(groups) <= 2 else ("none" if not groups else "several")
            split[(key, target)][0] += 1
            split[(key, target)][1] += table[name][1] * 1e3
        print(f"\n{label}: {', '.join(families)} by the registers they feed")
        for (key, target), (count, power) in sorted(split.items(), key=lambda item: -item[1][1])[:args.rows]:
            print(f"  {key:16s} {target:48s} {count:6d} {power:8.3f}")


if __name__ == "__main__":
    main()
