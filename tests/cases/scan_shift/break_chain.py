#!/usr/bin/env python3
# ============================================================================
# break_chain.py
# Broken netlists and records for the scan shift check
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scan"))
from scan_chains import marked_positions, read_order  # noqa: E402

MODES = ["swap", "cut", "bypass", "exchange", "miscount", "cross", "order"]


def fail(message):
    print(f"break_chain.py: {message}", file=sys.stderr)
    sys.exit(1)


def pattern(text):
    """text as a literal part of an extended grep pattern."""
    return re.sub(r"([.\[\]()*+?{}|^$\\])", r"\\\1", text)


def read_record(path):
    chains = {}
    for line in open(path).read().splitlines()[1:]:
        words = line.split()
        if len(words) == 5:
            chains[int(words[0])] = {
                "domain": words[1],
                "length": int(words[2]),
                "first": words[3].replace("\\", ""),
                "last": words[4].replace("\\", ""),
            }
    if not chains:
        fail(f"no chains in {path}")
    return chains


# ----------------------------------------------------------------------------
# Netlist edits
# ----------------------------------------------------------------------------
def find_flop(text, name):
    """Span of the connections of scan flop name."""
    found = list(re.finditer(r"^\s*SDF\w+\s+\\" + re.escape(name) + r"\s+\((.*?)\);", text, re.M | re.S))
    if len(found) != 1:
        fail(f"scan flop {name} found {len(found)} times")
    return found[0].span(1)


def pin_net(text, name, pin):
    start, end = find_flop(text, name)
    match = re.search(r"\." + pin + r"\(([^()]*)\)", text[start:end])
    if not match:
        fail(f"{name} has no {pin} pin")
    return match.group(1)


def set_pin(text, name, pin, net):
    start, end = find_flop(text, name)
    body = re.sub(r"\." + pin + r"\([^()]*\)", f".{pin}({net})", text[start:end], count=1)
    return text[:start] + body + text[end:]


def swap_pins(text, first, second, pin):
    first_net, second_net = pin_net(text, first, pin), pin_net(text, second, pin)
    return set_pin(set_pin(text, first, pin, second_net), second, pin, first_net)


def successor(text, name):
    """The flop whose SI the QN of flop name drives without a buffer."""
    output = pin_net(text, name, "QN")
    links = list(re.finditer(r"\.SI\(" + re.escape(output) + r"\)", text))
    if len(links) != 1:
        fail(f"{name} drives {len(links)} SI pins directly")
    headers = list(re.finditer(r"^\s*SDF\w+\s+\\(\S+)\s+\(", text[:links[0].start()], re.M))
    return headers[-1].group(1)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
# Each mode writes the broken file and the lines, as extended grep patterns,
# that the check must print for it.
def main():
    parser = argparse.ArgumentParser(description="broken netlists and records for the scan shift check")
    parser.add_argument("mode", choices=MODES)
    parser.add_argument("--record", required=True, help="chain record of the partition")
    parser.add_argument("--chain", type=int, action="append", required=True, dest="chains")
    parser.add_argument("--instance", help="partition instance of the top, for cross")
    parser.add_argument("--order", help="stitching order of the partition, for order")
    parser.add_argument("--marks", type=int, default=0, help="marked flops per chain of the check, for order")
    parser.add_argument("--expect", required=True, help="file for the expected lines")
    parser.add_argument("source", help="netlist, or the record for miscount")
    parser.add_argument("out")
    args = parser.parse_args()

    text = open(args.source).read()
    record = read_record(args.record)
    for chain in args.chains:
        if chain not in record:
            fail(f"chain {chain} is not in {args.record}")
    pairs = 2 if args.mode in ("swap", "exchange", "cross") else 1
    if len(args.chains) != pairs:
        fail(f"{args.mode} takes {pairs} chain{'s' if pairs > 1 else ''}")
    chains = [record[chain] for chain in args.chains]
    total = sum(entry["length"] for entry in record.values())
    expected = []

    # SI of the first flops of two chains exchanged
    if args.mode == "swap":
        text = swap_pins(text, chains[0]["first"], chains[1]["first"], "SI")
        change = f"SI of {chains[0]['first']} and {chains[1]['first']} swapped"
        for own, other in ((0, 1), (1, 0)):
            expected.append(f"^CHAIN FAIL {args.chains[own]} .*" + pattern(
                f"scan_out[{args.chains[own]}] carries the sequence of scan_in[{args.chains[other]}] "
                f"after {chains[own]['length']} flops"))

    # SI of the last flop of a chain left open
    elif args.mode == "cut":
        text = set_pin(text, chains[0]["last"], "SI", "")
        change = f"SI of {chains[0]['last']} left open"
        expected.append(f"^CHAIN FAIL {args.chains[0]} .*" + pattern(
            f"scan_out[{args.chains[0]}] is unknown after the flush"))
        expected.append("^SCAN FAIL [a-z_]+: " + pattern(
            f"1 of {len(record)} chains fail, {total} scan flops, {total} on the recorded chains, "
            f"{chains[0]['length'] - 1} on no chain"))

    # First flop of a chain taken out of it
    elif args.mode == "bypass":
        first = chains[0]["first"]
        text = set_pin(text, successor(text, first), "SI", pin_net(text, first, "SI"))
        change = f"{first} bypassed"
        expected.append(f"^CHAIN FAIL {args.chains[0]} .*" + pattern(
            f"the sequence returns after {chains[0]['length'] - 1} flops, "
            f"not the recorded {chains[0]['length']}"))
        expected.append("^" + pattern(f"FLOP ON NO CHAIN {first}") + "$")

    # Second flops of two chains of different domains exchanged, so that each
    # chain keeps its length and ends but holds one flop of the other domain
    elif args.mode == "exchange":
        if chains[0]["domain"] == chains[1]["domain"]:
            fail("exchange needs chains of two domains")
        first, second = (successor(text, entry["first"]) for entry in chains)
        after_first, after_second = successor(text, first), successor(text, second)
        text = swap_pins(text, first, second, "SI")
        text = swap_pins(text, after_first, after_second, "SI")
        change = f"{first} and {second} exchanged"
        for own, other in ((0, 1), (1, 0)):
            expected.append(f"^CHAIN FAIL {args.chains[own]} [^:]*: " + pattern(
                f"1 of {chains[own]['length']} marked flops off their stitched position, first the flop that "
                "the stitching order puts at position 1 (") + "[^)]*" + pattern(
                f") sits at position 1 of the chain of scan_in[{args.chains[other]}]"))
            expected.append(f"^CHAIN FAIL {args.chains[own]} .*" + pattern(
                f"netlist: 1 flop clocked from {chains[other]['domain']}, not {chains[own]['domain']}; "
                f"1 of {chains[own]['length']} flops off the stitching order, first at position 1"))

    # Record with one flop too many on a chain
    elif args.mode == "miscount":
        lines = text.splitlines()
        for number, line in enumerate(lines):
            words = line.split()
            if words and words[0] == str(args.chains[0]):
                lines[number] = line.replace(f" {words[2]} ", f" {int(words[2]) + 1} ", 1)
        text = "\n".join(lines) + "\n"
        change = None
        expected.append(f"^CHAIN FAIL {args.chains[0]} .*" + pattern(
            f"the sequence returns after {chains[0]['length']} flops, "
            f"not the recorded {chains[0]['length'] + 1}"))
        expected.append("^SCAN FAIL [a-z_]+: " + pattern(
            f"1 of {len(record)} chains fail, {total} scan flops, {total + 1} on the recorded chains, "
            "0 on no chain"))

    # Two flops of one chain exchanged in place, so that the chain keeps its
    # length, ends and polarity and only its order changes
    elif args.mode == "order":
        if not args.order:
            fail("order needs --order")
        ordered = read_order(args.order).get(args.chains[0])
        if not ordered or len(ordered) != chains[0]["length"]:
            fail(f"chain {args.chains[0]} of {args.order} does not match the record")
        every = marked_positions(len(ordered), args.marks)
        marked = [position for position in every if 0 < position < len(ordered) - 1]
        if len(marked) < 2:
            fail(f"chain {args.chains[0]} has fewer than two marked flops inside it")
        first = min(marked, key=lambda position: abs(position - len(ordered) // 3))
        second = min((position for position in marked if position > first + 1),
                     key=lambda position: abs(position - 2 * len(ordered) // 3))
        names = [ordered[first], ordered[second]]
        for pin in ("SI", "QN"):
            text = swap_pins(text, names[0], names[1], pin)
        change = f"{names[0]} (position {first}) and {names[1]} (position {second}) exchanged in place"
        expected.append(f"^CHAIN FAIL {args.chains[0]} [^:]*: " + pattern(
            f"2 of {len(every)} marked flops off their stitched position, first the flop that the stitching "
            f"order puts at position {first} ({names[0]}) sits at position {second}; netlist: "))
        expected.append(f"^CHAIN FAIL {args.chains[0]} .*" + pattern(
            f"2 of {len(ordered)} flops off the stitching order, first at position {first}: "
            f"{names[1]} where the order has {names[0]}") + "$")

    # Two chains of a partition crossed at its pins in the top netlist
    else:
        match = re.match(r"u_port(\d+)$", args.instance or "")
        if not match:
            fail("cross needs a partition instance u_portN")
        if chains[0]["length"] == chains[1]["length"]:
            fail("chains of equal length cross unseen by the shift")
        header = re.search(r"^\s*swc_port\s+" + args.instance + r"\s+\(", text, re.M)
        if not header:
            fail(f"no partition instance {args.instance}")
        for port in ("scan_in", "scan_out"):
            bus = re.compile(r"\." + port + r"\(\{([^}]*)\}\)").search(text, header.end())
            nets = [net.strip() for net in bus.group(1).split(",")]
            first, second = (len(nets) - 1 - chain for chain in args.chains)
            nets[first], nets[second] = nets[second], nets[first]
            text = text[:bus.start(1)] + ",\n    ".join(nets) + text[bus.end(1):]
        change = f"chains {args.chains[0]} and {args.chains[1]} of {args.instance} crossed at its pins"
        base = int(match.group(1)) * len(record)
        for own, other in ((0, 1), (1, 0)):
            expected.append(f"^CHAIN FAIL {base + args.chains[own]} .*" + pattern(
                f"returns after {chains[other]['length']} flops, not the recorded {chains[own]['length']} ")
                + ".*" + pattern(f"runs through {args.instance} chain {args.chains[other]}, "
                                 f"not {args.instance} chain {args.chains[own]}"))

    with open(args.out, "w") as handle:
        if change:
            handle.write(f"// Written by tests/cases/scan_shift/break_chain.py: {change}\n")
        handle.write(text)
    with open(args.expect, "w") as handle:
        handle.write("\n".join(expected) + "\n")
    print(f"break_chain: {change or f'chain {args.chains[0]} recorded one flop longer'}")


if __name__ == "__main__":
    main()
