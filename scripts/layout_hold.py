#!/usr/bin/env python3
# ============================================================================
# layout_hold.py
# Hold-buffer area by class in a routed DEF
# ============================================================================

import argparse
import re
import sys

from layout_reader import (BUFFER, LayoutError, Layout, clock_port, fail, is_register, print_table, read_lefs,
                           write_table)

HOLD = re.compile(r"^(output_)?hold\d+$")
CLASSES = ("scan", "macro", "crossing", "port", "other")
PORT = "(port)"


class Tracer:
    """Buffer chains and register clocks around the hold buffers."""

    def __init__(self, layout, partitions):
        self.layout = layout
        self.partitions = set(partitions)
        self.clocks = {}
        self.unresolved = set()
        self.launched = {}
        self.captured = {}

    def is_buffer(self, master):
        return not master.block and BUFFER.match(master.name) is not None

    def through(self, inst):
        master = self.layout.cells[inst].master
        inputs = [pin for pin, direction in master.pins.items() if direction == "INPUT"]
        return self.layout.net_of.get((inst, inputs[0])), self.layout.net_of.get((inst, master.outputs()[0]))

    # ------------------------------------------------------------------------
    # Buffer chain
    # ------------------------------------------------------------------------
    def ends(self, net):
        """Loads past the buffers that a net feeds."""
        found, todo, seen = [], [net], set()
        while todo:
            net = todo.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for inst, pin in self.layout.loads(net):
                if inst != "PIN" and self.is_buffer(self.layout.cells[inst].master):
                    todo.append(self.through(inst)[1])
                else:
                    found.append((inst, pin))
        return found

    def source(self, net):
        """Driver ahead of the buffers that feed a net."""
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            driver = self.layout.driver(net)
            if driver is None or driver[0] == "PIN":
                return driver
            if not self.is_buffer(self.layout.cells[driver[0]].master):
                return driver
            net = self.through(driver[0])[0]
        return None

    # ------------------------------------------------------------------------
    # Clocks
    # ------------------------------------------------------------------------
    def register_clock(self, inst, pin="CLK"):
        key = (inst, pin)
        if key not in self.clocks:
            self.clocks[key] = clock_port(self.layout, inst, pin)
            if self.clocks[key] is None:
                self.unresolved.add(inst)
        return self.clocks[key]

    def pin_clock(self, inst, pin):
        """Clock of a register or macro pin, None for a partition or a gate."""
        master = self.layout.cells[inst].master
        if master.block:
            if master.name in self.partitions:
                return None
            # A macro with two clocks (the FIFO's wclk and rclk) times each pin
            # on the clock whose prefix it shares.
            clocks = [name for name in master.pins if name.lower().endswith("clk")]
            if len(clocks) > 1:
                clocks = [name for name in clocks if pin.lower().startswith(name.lower()[:-3])]
            return self.register_clock(inst, clocks[0]) if len(clocks) == 1 else None
        if is_register(master):
            return self.register_clock(inst)
        return None

    def launch(self, net):
        """Clocks of the registers and macros whose outputs reach a net."""
        if net in self.launched:
            return self.launched[net]
        self.launched[net] = set()
        driver = self.layout.driver(net)
        found = set()
        if driver is not None and driver[0] == "PIN":
            found.add(PORT)
        elif driver is not None:
            inst, pin = driver
            master = self.layout.cells[inst].master
            if master.block or is_register(master):
                clock = self.pin_clock(inst, pin)
                if clock:
                    found.add(clock)
            else:
                for name, direction in master.pins.items():
                    if direction == "INPUT" and (inst, name) in self.layout.net_of:
                        found |= self.launch(self.layout.net_of[(inst, name)])
        self.launched[net] = found
        return found

    def capture(self, net):
        """Clocks of the registers and macros that a net reaches."""
        if net in self.captured:
            return self.captured[net]
        self.captured[net] = set()
        found = set()
        for inst, pin in self.layout.loads(net):
            found |= self.capture_pin(inst, pin)
        self.captured[net] = found
        return found

    def capture_pin(self, inst, pin):
        if inst == "PIN":
            return {PORT}
        master = self.layout.cells[inst].master
        if master.block or is_register(master):
            if pin == "CLK" or pin.lower().endswith("clk"):
                return set()
            clock = self.pin_clock(inst, pin)
            return {clock} if clock else set()
        found = set()
        for name in master.outputs():
            if (inst, name) in self.layout.net_of:
                found |= self.capture(self.layout.net_of[(inst, name)])
        return found

    # ------------------------------------------------------------------------
    # Class of one hold buffer
    # ------------------------------------------------------------------------
    def classify(self, inst):
        into, out = self.through(inst)
        loads = self.ends(out)
        start = self.source(into)
        cells = self.layout.cells

        def on_block(point):
            return point is not None and point[0] != "PIN" and cells[point[0]].master.block

        def scan_point(point, arriving):
            if point is None:
                return False
            inst, pin = point
            if inst == "PIN" or on_block(point):
                return pin.startswith("scan_in" if (inst == "PIN") != arriving else "scan_out")
            return arriving and pin == "SI"

        launch = self.launch(into) if into else set()
        capture = set()
        for point in loads:
            capture |= self.capture_pin(*point)
        detail = (start, loads, launch, capture)
        if scan_point(start, False) or any(scan_point(point, True) for point in loads):
            return "scan", detail
        if on_block(start) or any(on_block(point) for point in loads):
            return "macro", detail
        launch_clocks, capture_clocks = launch - {PORT}, capture - {PORT}
        if any(first != second for first in launch_clocks for second in capture_clocks):
            return "crossing", detail
        # A path through logic counts as a port path when no register stands
        # on that side of it, only ports.
        if (start is not None and start[0] == "PIN") or any(point[0] == "PIN" for point in loads):
            return "port", detail
        if launch == {PORT} or capture == {PORT}:
            return "port", detail
        return "other", detail


def point_name(point):
    if point is None:
        return "none"
    return f"{point[0]}/{point[1]}" if point[0] != "PIN" else f"port {point[1]}"


def main():
    parser = argparse.ArgumentParser(description="Hold-buffer area by class.")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--partition", action="append", default=[], help="master of a partition at this level")
    parser.add_argument("--limit", type=float, required=True, help="percent of the standard-cell area")
    parser.add_argument("--run", required=True)
    parser.add_argument("--csv", required=True)
    parser.add_argument("--cells-csv", required=True, help="one line per hold buffer")
    arguments = parser.parse_args()

    try:
        masters = read_lefs(arguments.lef)
        layout = Layout(arguments.layout, masters)
    except LayoutError as error:
        fail("layout_hold", error)
    sys.setrecursionlimit(20000)

    # Standard-cell area
    # As in the flow's utilization, fill and decap are left out and taps are
    # counted; macros and partitions are not standard cells.
    standard = sum(cell.master.area for cell in layout.cells.values()
                   if cell.master.standard and cell.master.kind != "CORE SPACER")
    if standard <= 0.0:
        fail("layout_hold", f"{arguments.layout} has no standard cells")

    # Hold buffers and other delay cells
    hold = sorted(name for name in layout.cells if HOLD.match(name))
    delay = sorted(name for name, cell in layout.cells.items()
                   if cell.master.name.startswith("HB") and not HOLD.match(name))
    for name in hold:
        if not BUFFER.match(layout.cells[name].master.name):
            fail("layout_hold", f"{name} is a {layout.cells[name].master.name}, not a buffer")

    tracer = Tracer(layout, arguments.partition)
    count = dict.fromkeys(CLASSES, 0)
    area = dict.fromkeys(CLASSES, 0.0)
    on_partitions, partition_area = 0, 0.0
    every_path, every_area = 0, 0.0
    cell_rows = []
    for name in hold + delay:
        kind, (start, loads, launch, capture) = tracer.classify(name)
        master = layout.cells[name].master
        count[kind] += 1
        area[kind] += master.area
        if kind == "crossing" and not (launch & capture) - {PORT}:
            every_path += 1
            every_area += master.area
        if kind == "macro" and not any(layout.cells[point[0]].master.name not in arguments.partition
                                       for point in [start] + loads
                                       if point and point[0] != "PIN" and layout.cells[point[0]].master.block):
            on_partitions += 1
            partition_area += master.area
        cell_rows.append([arguments.run, name, master.name, kind, point_name(start),
                          " ".join(point_name(point) for point in loads[:4]) + (" ..." if len(loads) > 4 else ""),
                          " ".join(sorted(launch)), " ".join(sorted(capture))])
    if tracer.unresolved:
        names = sorted(tracer.unresolved)
        fail("layout_hold", f"no clock port found behind {len(names)} registers, {' '.join(names[:4])}")

    total = sum(area.values())
    share = 100.0 * total / standard
    passed = share <= arguments.limit
    delay_area = sum(layout.cells[name].master.area for name in delay)

    header = ["run", "class", "cells", "area_um2", "percent_of_standard_cells", "limit_percent", "verdict"]
    rows = [[arguments.run, kind, count[kind], f"{area[kind]:.2f}", f"{100.0 * area[kind] / standard:.2f}", "", ""]
            for kind in CLASSES]
    # A buffer counts as a crossing when any of its launch clocks differs from
    # any capture clock; the line below holds those on which no register pair
    # shares a clock.
    rows.insert(3, [arguments.run, "of which every path crosses", every_path, f"{every_area:.2f}",
                    f"{100.0 * every_area / standard:.2f}", "", ""])
    if arguments.partition:
        rows.insert(2, [arguments.run, "of which at partition pins only", on_partitions, f"{partition_area:.2f}",
                        f"{100.0 * partition_area / standard:.2f}", "", ""])
    rows.append([arguments.run, "delay cells not named hold (HB), in the classes", len(delay), f"{delay_area:.2f}",
                 f"{100.0 * delay_area / standard:.2f}", "", ""])
    rows.append([arguments.run, "total", sum(count.values()), f"{total:.2f}", f"{share:.2f}",
                 f"{arguments.limit:.1f}", "PASS" if passed else "FAIL"])
    rows.append([arguments.run, "standard cells", "", f"{standard:.2f}", "100.00", "", ""])
    print_table(header, rows)
    write_table(arguments.csv, header, rows)
    write_table(arguments.cells_csv, ["run", "cell", "master", "class", "source", "loads", "launch", "capture"],
                cell_rows)
    if not passed:
        print(f"FAIL  hold_buffers {total:.2f} um2 is {share:.2f}% of {standard:.2f} um2, "
              f"over {arguments.limit:.1f}%")
        return 1
    print(f"PASS  hold_buffers {total:.2f} um2 is {share:.2f}% of {standard:.2f} um2, at most {arguments.limit:.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
