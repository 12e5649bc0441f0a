#!/usr/bin/env python3
# ============================================================================
# layout_scan.py
# Scan chains traced in a routed DEF
# ============================================================================

import argparse
import re
import sys

from layout_reader import (BUFFER, INVERTER, LayoutError, Layout, clock_port, fail, opened, print_table, read_lefs,
                           write_table)

BIT = re.compile(r"^scan_in(?:\[(\d+)\])?$")


def bit_of(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def next_stage(layout, net):
    """Scan inputs, scan outputs and partition scan pins that a net reaches through buffers."""
    # Repair puts some SI pins behind inverter pairs on their flop's output,
    # so inverters are followed too and counted.
    reached, todo, seen = [], [(net, 0)], set()
    while todo:
        net, inversions = todo.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in layout.loads(net):
            if inst == "PIN":
                if pin.startswith("scan_out"):
                    reached.append((inst, pin, inversions))
                continue
            master = layout.cells[inst].master
            if master.block:
                if pin.startswith("scan_in"):
                    reached.append((inst, pin, inversions))
            elif pin == "SI":
                reached.append((inst, pin, inversions))
            elif BUFFER.match(master.name) or INVERTER.match(master.name):
                out = layout.net_of.get((inst, master.outputs()[0]))
                if out:
                    todo.append((out, inversions + (1 if INVERTER.match(master.name) else 0)))
    return reached


class Chain:
    def __init__(self, start):
        self.start = start
        self.flops = []
        self.clocks = set()
        self.inside = 0
        self.hops = []
        self.inversions = 0
        self.end = None
        self.fault = None


def trace(layout, start, blocks, taken):
    """Chain from scan-in port start to its scan-out port, through any partition."""
    chain = Chain(start)
    net = layout.ports[start]["net"]
    while True:
        reached = next_stage(layout, net)
        if len(reached) != 1:
            chain.fault = f"chain {start} forks or breaks after {len(chain.flops) + chain.inside} flops"
            return chain
        inst, pin, inversions = reached[0]
        chain.inversions += inversions
        if inst == "PIN":
            chain.end = pin
            return chain
        master = layout.cells[inst].master
        if master.block:
            if master.name not in blocks:
                chain.fault = f"chain {start} enters {inst} ({master.name}) and no DEF of it was given"
                return chain
            inner = blocks[master.name](pin)
            if inner.fault or inner.end is None:
                chain.fault = f"chain {start} through {inst}: {inner.fault}"
                return chain
            chain.inside += len(inner.flops) + inner.inside
            chain.inversions += inner.inversions
            chain.clocks |= {f"{inst}/{clock}" for clock in inner.clocks}
            chain.hops.append(f"{inst}/{pin}")
            net = layout.net_of.get((inst, inner.end))
            if net is None:
                chain.fault = f"chain {start} leaves {inst}/{inner.end} unconnected"
                return chain
            continue
        if inst in taken:
            chain.fault = f"chain {start} meets {inst} a second time"
            return chain
        taken.add(inst)
        chain.flops.append(inst)
        chain.clocks.add(str(clock_port(layout, inst)))
        net = layout.net_of.get((inst, master.outputs()[0]))
        if net is None:
            chain.fault = f"chain {start} stops at {inst}, whose output is open"
            return chain


def read_record(path):
    """The flow's own chain list: chain, domain, flops, first and last flop."""
    record = {}
    with opened(path) as stream:
        lines = [line for line in stream if line.strip()]
    if not lines or lines[0].split() != ["chain", "domain", "flops", "first", "last"]:
        raise LayoutError(f"{path}: no header line")
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        if len(words) != 5 or not words[0].isdigit() or not words[2].isdigit():
            raise LayoutError(f"{path}:{number}: unparsed line: {line.strip()}")
        record[int(words[0])] = {"domain": words[1], "flops": int(words[2]), "first": words[3], "last": words[4]}
    return record


def main():
    parser = argparse.ArgumentParser(description="Scan chain lengths from a routed DEF.")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--record", required=True, help="the flow's scan_chains.txt")
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=DEF",
                        help="routed DEF of a partition that the chains pass through")
    parser.add_argument("--limit", type=int, required=True, help="flops a chain")
    parser.add_argument("--run", required=True)
    parser.add_argument("--csv", required=True)
    arguments = parser.parse_args()

    try:
        masters = read_lefs(arguments.lef)
        layout = Layout(arguments.layout, masters)
        record = read_record(arguments.record)
        blocks = {}
        for entry in arguments.block:
            name, separator, path = entry.partition("=")
            if not separator:
                raise LayoutError(f"--block {entry} is not MASTER=DEF")
            inner_layout = Layout(path, masters)
            inner_chains = {}

            def inner(pin, inner_layout=inner_layout, inner_chains=inner_chains):
                if pin not in inner_chains:
                    if pin not in inner_layout.ports:
                        missing = Chain(pin)
                        missing.fault = f"no port {pin}"
                        return missing
                    inner_chains[pin] = trace(inner_layout, pin, {}, set())
                return inner_chains[pin]
            blocks[name] = inner
    except LayoutError as error:
        fail("layout_scan", error)

    # Trace every chain
    starts = sorted((port for port in layout.ports if BIT.match(port)), key=bit_of)
    if not starts:
        fail("layout_scan", f"{arguments.layout} has no scan_in port")
    taken, faults, chains = set(), [], []
    for start in starts:
        chain = trace(layout, start, blocks, taken)
        chains.append(chain)
        if chain.fault:
            faults.append(chain.fault)
        elif chain.end != start.replace("scan_in", "scan_out"):
            faults.append(f"chain {start} ends at {chain.end}")

    # Against the limit and the flow's record
    header = ["run", "chain", "domain", "flops_here", "flops_in_partitions", "flops", "recorded", "through", "inverters", "first", "last",
              "limit", "verdict"]
    rows = []
    for chain in chains:
        bit = bit_of(chain.start)
        total = len(chain.flops) + chain.inside
        first = chain.flops[0] if chain.flops else ""
        last = chain.flops[-1] if chain.flops else ""
        domain = "/".join(sorted(chain.clocks)) or "none"
        entry = record.get(bit)
        problems = []
        if total > arguments.limit:
            problems.append(f"chain {bit} holds {total} flops")
        if total == 0:
            problems.append(f"chain {bit} is empty")
        if len(chain.clocks) > 1 or "None" in chain.clocks:
            problems.append(f"chain {bit} has flops of {domain}")
        if entry is None and chain.flops:
            problems.append(f"chain {bit} is not in the record")
        if entry is not None:
            traced = (domain, len(chain.flops), first, last)
            recorded = (entry["domain"], entry["flops"], entry["first"], entry["last"])
            if traced != recorded:
                problems.append(f"chain {bit} traced {traced[1]} {traced[0]} {first} to {last}, "
                                f"recorded {recorded[1]} {recorded[0]} {recorded[2]} to {recorded[3]}")
        faults.extend(problems)
        rows.append([arguments.run, bit, domain, len(chain.flops), chain.inside, total,
                     entry["flops"] if entry else "", " ".join(chain.hops) or "", chain.inversions, first, last, arguments.limit,
                     "FAIL" if problems or chain.fault else "PASS"])
    for bit in sorted(set(record) - {bit_of(chain.start) for chain in chains}):
        faults.append(f"recorded chain {bit} has no scan_in port")

    # Scan flops on no chain
    scan_flops = {name for name, cell in layout.cells.items()
                  if "SI" in cell.master.pins and not cell.master.block}
    left_out = sorted(scan_flops - taken)
    if left_out:
        faults.append(f"{len(left_out)} scan flops on no chain {left_out[:3]}")

    print_table(header, rows)
    write_table(arguments.csv, header, rows)
    on_chains = len(taken) + sum(chain.inside for chain in chains)
    if faults:
        for fault in faults[:12]:
            print(f"FAIL  scan_chains {fault}")
        return 1
    print(f"PASS  scan_chains {len(chains)} chains, {on_chains} flops, at most {arguments.limit} a chain, "
          f"as recorded")
    return 0


if __name__ == "__main__":
    sys.exit(main())
