#!/usr/bin/env python3
"""Host bus figures at the pins from the hand-off Liberty views, for the table in doc/integration.rst.

For each corner it reads the arcs of host_clk and of the 14 bus outputs (host_data, host_tag, host_valid)
from the rising clk_core edge, interpolates them at the board load, and prints one list-table row: the
host_clk rise and fall delays, the range of bus delays, the bus after the falling host_clk edge, and how long
the bus is valid before the next rising host_clk edge (half a host period plus the host_clk rise delay less
the latest bus delay). It fails on a view without those arcs or with a load outside their table.

usage: host_bus_table.py LOAD_PF HOST_PERIOD_NS VIEW.lib...
"""
import re
import sys

BUS = re.compile(r"^(host_data\[\d+\]|host_tag\[\d+\]|host_valid)$")


def pin_blocks(text):
    """Yield (pin name, block text) for each pin group of the view."""
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        depth = 0
        start = match.end() - 1
        for index in range(start, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    yield match.group(1), text[start:index]
                    break


def table(block, name):
    found = re.search(name + r"\([^)]*\)\s*\{\s*index_1\(\"([^\"]+)\"\);\s*values\(\"([^\"]+)\"\);", block)
    if not found:
        return None
    index = [float(value) for value in found.group(1).split(",")]
    values = [float(value) for value in found.group(2).split(",")]
    return index, values


def at_load(arc, load):
    index, values = arc
    for low in range(len(index) - 1):
        if index[low] <= load <= index[low + 1]:
            share = (load - index[low]) / (index[low + 1] - index[low])
            return values[low] + share * (values[low + 1] - values[low])
    raise ValueError(f"load {load} pF outside the table {index[0]} to {index[-1]} pF")


def arcs(block, pin, view):
    if 'related_pin : "clk_core"' not in block or "rising_edge" not in block:
        raise ValueError(f"{view}: {pin} has no arc from the rising clk_core edge")
    rise, fall = table(block, "cell_rise"), table(block, "cell_fall")
    if rise is None or fall is None:
        raise ValueError(f"{view}: {pin} has no cell_rise or cell_fall table")
    return rise, fall


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    load = float(sys.argv[1])
    half_host = float(sys.argv[2]) / 2
    for view in sys.argv[3:]:
        text = open(view).read()
        corner = re.search(r"library \(cashew_rx_([a-z]+)_", text)
        if not corner:
            sys.exit(f"{view}: no cashew_rx library")
        clock = None
        bus = []
        for pin, block in pin_blocks(text):
            if pin == "host_clk":
                rise, fall = arcs(block, pin, view)
                clock = (at_load(rise, load), at_load(fall, load))
            elif BUS.match(pin):
                rise, fall = arcs(block, pin, view)
                bus += [at_load(rise, load), at_load(fall, load)]
        if clock is None or len(bus) != 28:
            sys.exit(f"{view}: host_clk and 14 bus outputs expected, found {len(bus) // 2} bus outputs")
        first, last = min(bus), max(bus)
        print(f"   * - {corner.group(1)}\n"
              f"     - {clock[0]:.2f} ns, {clock[1]:.2f} ns\n"
              f"     - {first:.2f} to {last:.2f} ns\n"
              f"     - {first - clock[1]:.2f} to {last - clock[1]:.2f} ns\n"
              f"     - {half_host + clock[0] - last:.2f} ns")


if __name__ == "__main__":
    main()
