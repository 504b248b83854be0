#!/usr/bin/env python3
# Bond pad check
"""usage: check_bond_pads.py NETLIST SDC LIBERTY..."""
import re
import sys


def fail(message):
    print(f"BOND PAD CHECK FAIL: {message}")
    sys.exit(1)


def read_netlist(path):
    text = open(path).read()
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instances = {}
    for master, name, body in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body))
        instances[name] = (master, pins)
    return ports, instances


def read_load(path):
    match = re.search(r"^\s*set_load\s+([\d.]+)\s+\[all_outputs\]", open(path).read(), re.M)
    if not match:
        fail(f"no 'set_load VALUE [all_outputs]' in {path}")
    return float(match.group(1))


def load_range(path, cell):
    text = open(path).read()
    start = text.find(f"cell ({cell})")
    if start < 0:
        fail(f"{path} has no cell {cell}")
    pin = text.find("pin (pad)", start)
    following = re.compile(r"\n\s*cell\s*\(").search(text, start + 1)
    end = following.start() if following else len(text)
    if pin < 0 or pin > end:
        fail(f"{path}: {cell} has no pin pad")
    block = text[pin:end]
    ranges = []
    for table in re.findall(r"(?:rise|fall)_transition\s*\(\w+\)\s*\{(.*?)\}", block, re.S):
        index = re.search(r'index_2\s*\("([^"]+)"\)', table)
        if not index:
            fail(f"{path}: a transition table of {cell} has no capacitance index")
        loads = [float(value) for value in index.group(1).split(",")]
        ranges.append((min(loads), max(loads)))
    if not ranges:
        fail(f"{path}: {cell} pad pin has no transition table")
    return max(low for low, _ in ranges), min(high for _, high in ranges)


if len(sys.argv) < 4:
    fail(__doc__)
netlist, sdc, libraries = sys.argv[1], sys.argv[2], sys.argv[3:]
ports, instances = read_netlist(netlist)
board_load = read_load(sdc)
print(f"Netlist {netlist}: {len(ports)} port bits, {len(instances)} instances; board load {board_load} pF")

# Collect every instance pin on each net
loads = {}
for name, (master, pins) in instances.items():
    for pin, net in pins.items():
        loads.setdefault(net, []).append((name, master, pin))

# Check each bond pad's net
bond_pads = []
supply_pads = 0
for name, (master, pins) in sorted(instances.items()):
    if master.startswith("bondpad_"):
        pad = instances.get(name.removeprefix("IO_BOND_"))
        if pad is not None and ("c2p" in pad[1] or "p2c" in pad[1]):
            bond_pads.append(name)
        else:
            supply_pads += 1
if not bond_pads:
    fail("no bond pad on a signal pad in the netlist")
print(f"Bond pads without a signal pad of their name (supply pads), not checked: {supply_pads}")
failures = 0
output_cells = {}
for name in bond_pads:
    net = instances[name][1].get("pad")
    pad = name.removeprefix("IO_BOND_")
    others = [entry for entry in loads.get(net, []) if entry[0] != name]
    if net is None or net not in ports:
        print(f"  FAIL {name}: its pin is not on a chip port ({net})")
        failures += 1
    elif [(entry[0], entry[2]) for entry in others] != [(pad, "pad")]:
        print(f"  FAIL {name}: net {net} also reaches {', '.join(f'{i}/{p}' for i, _, p in others) or 'nothing'}")
        failures += 1
    elif ports[net] == "output":
        output_cells.setdefault(instances[pad][0], []).append(net)
print(f"Bond pads on signal pads: {len(bond_pads)}, alone with their own pad: {len(bond_pads) - failures}")
if not output_cells and not failures:
    fail("no output pad behind a bond pad")

# Check the board load against each output pad's tables
for path in libraries:
    for cell, nets in sorted(output_cells.items()):
        low, high = load_range(path, cell)
        inside = low <= board_load <= high
        print(f"  {path.split('/')[-1]}: {cell} ({len(nets)} outputs) tables {low} to {high} pF, "
              f"{board_load} pF {'inside' if inside else 'OUTSIDE'}")
        failures += 0 if inside else 1
if failures:
    fail(f"{failures} faults")
print("BOND PAD CHECK PASS")
