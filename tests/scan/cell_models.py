#!/usr/bin/env python3
# ============================================================================
# cell_models.py
# Run-time cell models for netlist simulation
# ============================================================================

import argparse
import glob
import os
import re
import sys

FLAVOURS = ["R", "L", "SL"]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
CELL_NAME = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def fail(message):
    print(f"cell_models.py: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Flop output delay
# ----------------------------------------------------------------------------
# In a zero-delay netlist the clock reaches the flops some delta cycles
# apart, and a simulator may then let a flop late on the tree take its
# neighbour's new value. Each flop output is delayed by 10 ps, the precision
# of the models, so that no result depends on the order of events.
def delay_flops(text, delay):
    patched = []

    def patch(match):
        body = match.group(0)
        if "altos_dff" not in body:
            return body
        body, count = re.subn(r"\bbuf \((QN?), (int_fwire_IQN?)\);",
                              rf"buf #{delay} (\1, \2);", body)
        if count != 1:
            fail(f"no single output buffer in {match.group(1)}")
        patched.append(match.group(1))
        return body

    text = re.sub(r"^module (\w+).*?^endmodule", patch, text, flags=re.M | re.S)
    return text, patched


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="run-time cell models for netlist simulation")
    parser.add_argument("--kit", required=True, help="folder of the RVT cell models")
    parser.add_argument("--out", required=True, help="folder for the run-time copies")
    parser.add_argument("--netlist", action="append", default=[], help="netlists whose cells need models")
    parser.add_argument("--flop-delay", default="0.01", help="flop output delay in ns")
    args = parser.parse_args()

    sources = sorted(glob.glob(os.path.join(args.kit, "asap7sc7p5t_*_RVT_TT_*.v")))
    if not sources:
        fail(f"no cell models in {args.kit}")
    os.makedirs(args.out, exist_ok=True)

    # Renamed copies, one per threshold flavour
    modules = set()
    flops = []
    written = []
    for source in sources:
        text, patched = delay_flops(open(source).read(), args.flop_delay)
        flops += patched
        stem = os.path.basename(source)[:-2]
        for flavour in FLAVOURS:
            copy = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
            modules.update(re.findall(r"^module (\w+)", copy, re.M))
            path = os.path.join(args.out, f"{stem}_{flavour}.v")
            with open(path, "w") as handle:
                handle.write(copy)
            written.append(path)
    if not any(name.startswith("SDFH") for name in flops):
        fail("no scan flop model was given its output delay")

    # Empty modules for cells without logic
    missing = set()
    for netlist in args.netlist:
        if not os.path.isfile(netlist):
            fail(f"missing netlist {netlist}")
        text = open(netlist).read()
        defined = set(re.findall(r"^\s*module\s+(\w+)", text, re.M))
        for name, _ in CELL_NAME.findall(text):
            if name not in KEYWORDS and name not in modules and name not in defined:
                missing.add(name)
    physical = sorted(name for name in missing if PHYSICAL.match(name))
    path = os.path.join(args.out, "physical_cells.v")
    with open(path, "w") as handle:
        handle.write("// Written by tests/scan/cell_models.py: cells without logic\n")
        for name in physical:
            handle.write(f"module {name};\nendmodule\n")
    written.append(path)

    with open(os.path.join(args.out, "cells.f"), "w") as handle:
        for path in written:
            handle.write(f"-v {path}\n")

    others = sorted(missing - set(physical))
    print(f"cell_models: {len(sources)} files in {len(FLAVOURS)} flavours, "
          f"{len(flops)} flop models delayed, {len(physical)} empty cells")
    if others:
        print("cell_models: the netlists also use " + " ".join(others))


if __name__ == "__main__":
    main()
