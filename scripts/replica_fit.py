#!/usr/bin/env python3
# ============================================================================
# replica_fit.py
# Whether the top's replica fit and shift-mode hold held from the global
# route to the routed layout
# ============================================================================
"""Read the top's global-route and detailed-route logs and judge the replica
branches of clk_coreN and the routed shift-mode repair.

For each partition the gap (clk_coreN after clk_swc at the partition pin,
slow corner) is read three times: as the global-route hook fitted it
("legalized"), on the routed layout's extraction before any trim
("extracted"), and after the trim ("trimmed"). The fit holds when the
routed gap before the trim lies within the tolerance of the fitted gap,
the trim takes at most the given rounds, and the trimmed gap lies within
the match that the partition allows. The routed shift-mode repair may add
or resize at most the given number of cells.

Exit 0 when every check passes, 1 when one fails, 2 when a log cannot be
read or lacks a line for a partition.
"""

import argparse
import re
import sys

PARTITIONS = [f"u_port{index}" for index in range(8)]

GAP = r"clock replica: (u_port\d) {kind}, clk_core (-?\d+(?:\.\d+)?) ps after clk_swc"
ROUND = re.compile(r"clock replica: (u_port\d) round (\d+) routed,")
SHIFT = re.compile(r"^shift hold: (\d+) cells added or resized$")


def fail_input(message):
    print(f"replica_fit: {message}")
    sys.exit(2)


def read(path):
    try:
        with open(path, encoding="utf-8", errors="replace") as handle:
            return handle.read().splitlines()
    except OSError as error:
        fail_input(f"cannot read {path}: {error.strerror}")


def gaps(lines, kind, path):
    """The last gap of each partition on lines of the given kind."""
    pattern = re.compile(GAP.format(kind=kind))
    found = {}
    for line in lines:
        match = pattern.search(line)
        if match:
            found[match.group(1)] = float(match.group(2))
    missing = [name for name in PARTITIONS if name not in found]
    if missing:
        fail_input(f"{path} has no '{kind}' gap for {', '.join(missing)}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--grt-log", required=True, help="log of the global-route step")
    parser.add_argument("--route-log", required=True, help="log of the detailed-route step")
    parser.add_argument("--low", type=float, required=True, help="least gap the partition allows, ps")
    parser.add_argument("--high", type=float, required=True, help="largest gap the partition allows, ps")
    parser.add_argument("--tolerance", type=float, required=True,
                        help="largest distance of the routed gap from the fitted one, ps")
    parser.add_argument("--rounds", type=int, required=True, help="most trim rounds of a partition")
    parser.add_argument("--routed-shift-cells", type=int, required=True,
                        help="most cells that the routed shift-mode repair may add or resize")
    parser.add_argument("--run", required=True, help="name of the layout, for the report")
    args = parser.parse_args()

    grt_lines = read(args.grt_log)
    route_lines = read(args.route_log)
    fitted = gaps(grt_lines, "legalized", args.grt_log)
    routed = gaps(route_lines, "extracted", args.route_log)
    trimmed = gaps(route_lines, "trimmed", args.route_log)

    rounds = {name: 0 for name in PARTITIONS}
    for line in route_lines:
        match = ROUND.search(line)
        if match:
            rounds[match.group(1)] = max(rounds[match.group(1)], int(match.group(2)))

    shift = [int(match.group(1)) for match in (SHIFT.match(line) for line in route_lines) if match]
    if len(shift) != 1:
        fail_input(f"{args.route_log} has {len(shift)} lines of the routed shift-mode repair, not 1")

    print(f"replica fit of {args.run}, gaps in ps at SS")
    print(f"{'partition':10} {'fitted':>8} {'routed':>8} {'apart':>8} {'trimmed':>8} {'rounds':>7}")
    for name in PARTITIONS:
        print(f"{name:10} {fitted[name]:8.1f} {routed[name]:8.1f} {routed[name] - fitted[name]:+8.1f} "
              f"{trimmed[name]:8.1f} {rounds[name]:7d}")

    status = 0
    for name in PARTITIONS:
        apart = routed[name] - fitted[name]
        checks = [
            (abs(apart) <= args.tolerance,
             f"{name} routed {routed[name]:.1f} against fitted {fitted[name]:.1f} ps, "
             f"apart by {apart:+.1f}, at most {args.tolerance:g}"),
            (rounds[name] <= args.rounds,
             f"{name} trimmed in {rounds[name]} rounds, at most {args.rounds}"),
            (args.low <= trimmed[name] <= args.high,
             f"{name} trimmed {trimmed[name]:.1f} ps, within {args.low:g} to {args.high:g}"),
        ]
        for passed, text in checks:
            print(f"{'PASS' if passed else 'FAIL'}  replica {text}")
            status = status or (0 if passed else 1)
    passed = shift[0] <= args.routed_shift_cells
    print(f"{'PASS' if passed else 'FAIL'}  routed shift-mode repair {shift[0]} cells, "
          f"at most {args.routed_shift_cells}")
    status = status or (0 if passed else 1)
    return status


if __name__ == "__main__":
    sys.exit(main())
