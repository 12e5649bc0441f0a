#!/usr/bin/env python3
# ============================================================================
# eco_names.py
# Register names of an ECO netlist against the layout
# ============================================================================
"""Gives the registers of a new netlist the names they have in the layout.

Synthesis names a register after its RTL signal and the generic cell it was
mapped from (u_unit.reg[3]$_SDFF_PP0_). A change of the register's next-state
logic can change that suffix alone, although the register is the same. Such a
register takes its name from the layout, so that the layout keeps the placed
flop, its clock leaf and its place in the scan chain. A register of the new
netlist whose RTL name the layout lacks, or has twice, stops the script.
"""
import argparse
import re
import sys

REGISTER = re.compile(r"\\(\S+?)(\$_[A-Z0-9]+_[A-Z0-9]+_)(?=\s)")


def registers(text):
    names = {}
    for match in REGISTER.finditer(text):
        names.setdefault(match.group(1), set()).add(match.group(2))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the change")
    parser.add_argument("--layout", required=True, help="netlist written from the layout")
    parser.add_argument("--out", required=True)
    parser.add_argument("--list", required=True, help="renamed registers, one a line")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    with open(args.layout) as handle:
        layout = registers(handle.read())
    new = registers(text)
    if not new:
        sys.exit(f"eco_names: no register names in {args.netlist}")

    renames = {}
    missing = []
    for name, suffixes in sorted(new.items()):
        if len(suffixes) != 1:
            sys.exit(f"eco_names: {name} has several cell suffixes in the new netlist")
        if name not in layout:
            missing.append(name)
            continue
        if len(layout[name]) != 1:
            sys.exit(f"eco_names: {name} stands more than once in the layout")
        old = next(iter(layout[name]))
        suffix = next(iter(suffixes))
        if old != suffix:
            renames[f"\\{name}{suffix}"] = f"\\{name}{old}"
    if missing:
        sys.exit(f"eco_names: {len(missing)} registers of the new netlist are not in the layout, "
                 f"first {missing[0]}")

    def rename(match):
        whole = match.group(0)
        return renames.get(whole, whole)

    renamed = REGISTER.sub(rename, text)
    with open(args.out, "w") as handle:
        handle.write(renamed)
    with open(args.list, "w") as handle:
        for old, new_name in sorted(renames.items()):
            handle.write(f"{old[1:]}\t{new_name[1:]}\n")
    print(f"eco_names: {len(renames)} registers take their layout names")


if __name__ == "__main__":
    main()
