"""Antenna report summary"""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
METAL_SUMS = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
VIA_SUMS = ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]

# Rules of the deck, with the property that holds an item's ratio (None where the deck gives no ratio)
RATIO_OF = {"Ant.a": None, "Ant.c": None, "Ant.g": None, "Ant.h": None, "Ant.i": None}
for metal, ratio in zip(METALS, METAL_SUMS):
    RATIO_OF[f"Ant.b_{metal}"] = ratio
    RATIO_OF[f"Ant.e_{metal}"] = ratio
for via, ratio in zip(VIAS, VIA_SUMS):
    RATIO_OF[f"Ant.d_{via}"] = ratio
    RATIO_OF[f"Ant.f_{via}"] = ratio

LIMIT = re.compile(r"[:=]\s*([0-9]+(?:\.[0-9]+)?)\.?\s*$")
VALUE = re.compile(r"^\[#(\w+)\] float: (\S+)$")
SHAPE = re.compile(r"^(polygon|box): \(([^)]*)\)")


def fail(text):
    print(f"MACRO ANTENNAS FAIL: {text}")
    sys.exit(1)


def centre(points):
    xs = [float(point.split(",")[0]) for point in points.split(";")]
    ys = [float(point.split(",")[1]) for point in points.split(";")]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def read_report(path):
    """Return the limits by rule and the items as (rule, location, properties)."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read {path}: {error}")
    limits = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        if name is None:
            continue
        match = LIMIT.search(category.findtext("description") or "")
        limits[name] = float(match.group(1)) if match else None
    items = []
    for item in root.iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        location = None
        properties = {}
        for value in item.iter("value"):
            text = (value.text or "").strip()
            shape = SHAPE.match(text)
            number = VALUE.match(text)
            if shape:
                location = centre(shape.group(2))
            elif number:
                properties[number.group(1)] = float(number.group(2))
            else:
                fail(f"unknown value '{text[:60]}' in an item of {rule}")
        if rule not in limits or location is None:
            fail(f"item of '{rule}' without a known rule or a shape")
        items.append((rule, location, properties))
    return limits, items


def main():
    parser = argparse.ArgumentParser(description="Summarize an antenna report and judge its ratios")
    parser.add_argument("--report", required=True)
    parser.add_argument("--margin", type=float, default=1.1, help="factor on each rule's limit that may stand")
    parser.add_argument("--points", help="file for the locations of the nets over their limit")
    args = parser.parse_args()
    limits, items = read_report(args.report)

    # Check that the deck wrote every rule
    missing = sorted(set(RATIO_OF) - set(limits))
    if missing:
        fail(f"rules missing from the report: {' '.join(missing)}")
    print(f"Report {args.report}: {len(items)} items in {len(limits)} rules")

    # Judge each item against its own rule's limit and the margin. Items without a ratio always fail.
    worst = {}
    nets = {}
    for rule, location, properties in items:
        name = RATIO_OF.get(rule)
        if name is None:
            ratio = None
        elif name in properties:
            ratio = properties[name]
        else:
            fail(f"item of {rule} at {location} has no {name}")
        limit = limits[rule]
        over = ratio is None or limit is None or ratio > limit * args.margin
        entry = worst.setdefault(rule, [0, 0, None, None])
        entry[0] += 1
        entry[1] += over
        if entry[2] is None or (ratio or 0) > entry[2]:
            entry[2], entry[3] = ratio or 0, location

        # Group the gates of one net by its layer ratios, which evaluate_nets gives every gate of a net
        layers = {prop: round(value, 6) for prop, value in properties.items() if not prop.startswith("sum")}
        key = tuple(sorted(layers.items()))
        net = nets.setdefault(key or (rule, location), {"ratio": 0, "share": 0, "rule": rule,
                                                        "location": location, "gates": set(), "over": False})
        net["gates"].add(location)
        net["over"] |= over
        if ratio is not None and limit and ratio / limit > net["share"]:
            net["ratio"], net["share"], net["rule"], net["location"] = ratio, ratio / limit, rule, location

    # Print each rule that has items
    print(f"{'Rule':16} {'Limit':>8} {'Items':>7} {'Over':>6} {'Worst':>9}  Location (um)")
    for rule in sorted(worst):
        count, over, ratio, (x, y) = worst[rule]
        limit = "-" if limits[rule] is None else f"{limits[rule]:g}"
        shown = "-" if RATIO_OF.get(rule) is None else f"{ratio:.1f}"
        print(f"{rule:16} {limit:>8} {count:7d} {over:6d} {shown:>9}  {x:.3f} {y:.3f}")
    if not worst:
        print("No antenna item in any rule")

    # Print the nets, worst first
    failing = sorted((net for net in nets.values() if net["over"]), key=lambda net: -net["share"])
    standing = [net for net in nets.values() if not net["over"]]
    print(f"Nets over the limit that may stand: {len(standing)}")
    print(f"Nets over the limit times {args.margin:g}: {len(failing)}")
    for net in failing:
        x, y = net["location"]
        print(f"  {net['rule']:16} ratio {net['ratio']:9.1f}  gates {len(net['gates']):3d}  at {x:.3f} {y:.3f}")
    if args.points:
        with open(args.points, "w") as points:
            for net in sorted(nets.values(), key=lambda net: -net["share"]):
                x, y = net["location"]
                state = "over" if net["over"] else "stands"
                points.write(f"{x:.3f} {y:.3f} {net['ratio']:.1f} {net['rule']} {state}\n")
    if failing:
        fail(f"{len(failing)} nets over {args.margin:g} times their limit")
    print("MACRO ANTENNAS PASS")


if __name__ == "__main__":
    main()
