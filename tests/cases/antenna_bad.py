"""Antenna test layout"""

import argparse

import klayout.db as db

ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
METAL2 = (10, 0)
VIA1 = (19, 0)

WIRE_LENGTH = 150.0


def box(cell, layout, layer, left, bottom, right, top):
    cell.shapes(layout.layer(*layer)).insert(db.DBox(left, bottom, right, top))


def gate(cell, layout, y):
    """Draw a 0.13 x 0.8 um gate with a Metal1 pad on its poly, and return the pad's right edge."""
    box(cell, layout, ACTIV, 0.0, y, 1.0, y + 0.8)
    box(cell, layout, GATPOLY, 0.435, y - 0.3, 0.565, y + 1.1)
    box(cell, layout, GATPOLY, 0.3, y + 1.1, 0.7, y + 1.5)
    box(cell, layout, CONT, 0.42, y + 1.22, 0.58, y + 1.38)
    box(cell, layout, METAL1, 0.3, y + 1.15, 0.7, y + 1.45)
    return 0.7


def diode(cell, layout, x, y):
    """Draw a 2 x 1 um n+ diffusion with a contact and a Metal1 pad."""
    box(cell, layout, ACTIV, x, y, x + 2.0, y + 1.0)
    box(cell, layout, CONT, x + 0.92, y + 0.42, x + 1.08, y + 0.58)
    box(cell, layout, METAL1, x + 0.8, y + 0.3, x + 1.2, y + 0.7)


def main():
    parser = argparse.ArgumentParser(description="Write gates on long Metal1 wires with and without a diode")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_bad")

    # Draw a gate on a long Metal1 wire without a diode
    end = gate(top, layout, 0.0)
    box(top, layout, METAL1, end, 1.15, end + WIRE_LENGTH, 1.45)
    print(f"Gate at y 0: {WIRE_LENGTH} um of Metal1, no diode")

    # Draw the same wire with a diode that only Metal2 joins, as at a macro pin
    end = gate(top, layout, 20.0)
    box(top, layout, METAL1, end, 21.15, end + WIRE_LENGTH, 21.45)
    far = end + WIRE_LENGTH
    box(top, layout, VIA1, far - 0.3, 21.205, far - 0.11, 21.395)
    box(top, layout, METAL2, far - 0.4, 21.1, far + 5.0, 21.5)
    diode(top, layout, far + 3.0, 20.8)
    box(top, layout, VIA1, far + 3.905, 21.205, far + 4.095, 21.395)
    print(f"Gate at y 20: {WIRE_LENGTH} um of Metal1, diode joined on Metal2")

    # Draw the same wire with the diode on Metal1, which must pass
    end = gate(top, layout, 40.0)
    box(top, layout, METAL1, end, 41.15, end + WIRE_LENGTH, 41.45)
    far = end + WIRE_LENGTH
    diode(top, layout, far - 1.0, 40.8)
    print(f"Gate at y 40: {WIRE_LENGTH} um of Metal1, diode joined on Metal1")

    layout.write(args.out)
    print(f"Wrote {args.out}")


if __name__ == "__main__":
    main()
