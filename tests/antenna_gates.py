#!/usr/bin/env python3
# Antenna test layout: gates on long Metal2 wires, with and without a diode

import argparse

import klayout.db as kdb

# drawing layers in the kit's layer table
ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
METAL2 = (10, 0)
VIA1 = (19, 0)
METAL3 = (30, 0)
VIA2 = (29, 0)

# Each case is (name, wire length in um, diode joined on Metal1, diode joined only through Metal3,
# flagged). The gate is 0.13 x 1.0 um, so a 0.2 um wide Metal2 wire of length L gives a Metal2 ratio
# of about 1.54 L against the limit of 200. A diode that only a higher metal joins does not protect
# the gate while Metal2 is etched.
CASES = [
    ("bare_long", 400.0, False, False, True),
    ("bare_short", 50.0, False, False, False),
    ("diode_metal1", 400.0, True, False, False),
    ("diode_above", 400.0, False, True, True),
]


def box(cell, layer, x1, y1, x2, y2):
    cell.shapes(layer).insert(kdb.DBox(x1, y1, x2, y2))


def gate(cell, layers, x):
    """A transistor gate at x: Activ under GatPoly, the poly run out to a contact and a Metal1 pad."""
    box(cell, layers["activ"], x - 0.5, 0.0, x + 0.63, 1.0)
    box(cell, layers["gatpoly"], x, -0.2, x + 0.13, 1.6)
    box(cell, layers["gatpoly"], x - 0.1, 1.3, x + 0.23, 1.7)
    box(cell, layers["cont"], x - 0.015, 1.425, x + 0.145, 1.585)
    box(cell, layers["metal1"], x - 0.1, 1.35, x + 0.23, 1.9)


def diode(cell, layers, x, y):
    """An N+ diffusion with a contact and a Metal1 pad, at least 0.16 um2."""
    box(cell, layers["activ"], x, y, x + 0.8, y + 0.6)
    box(cell, layers["cont"], x + 0.32, y + 0.22, x + 0.48, y + 0.38)
    box(cell, layers["metal1"], x + 0.25, y + 0.15, x + 0.55, y + 0.45)


def main():
    parser = argparse.ArgumentParser(description="Write a GDS of gates on Metal2 wires that the antenna check must and must not flag.")
    parser.add_argument("gds")
    args = parser.parse_args()

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_gates")
    layers = {name: layout.layer(*pair) for name, pair in
              [("activ", ACTIV), ("gatpoly", GATPOLY), ("cont", CONT), ("metal1", METAL1), ("metal2", METAL2),
               ("via1", VIA1), ("metal3", METAL3), ("via2", VIA2)]}

    flagged = 0
    for index, (name, length, metal1_diode, diode_above, violates) in enumerate(CASES):
        x = index * 50.0
        gate(top, layers, x)
        # a via from the gate's Metal1 pad up to a Metal2 wire that runs upwards
        box(top, layers["via1"], x - 0.03, 1.54, x + 0.16, 1.73)
        box(top, layers["metal2"], x - 0.035, 1.5, x + 0.165, 1.5 + length)
        if metal1_diode:
            # joined to the gate's pad on Metal1
            diode(top, layers, x + 2.0, 1.3)
            box(top, layers["metal1"], x + 0.1, 1.5, x + 2.4, 1.75)
        if diode_above:
            # joined at the wire's far end through a Metal2 pad of its own and a Metal3 jumper
            y = 1.5 + length - 1.0
            diode(top, layers, x + 3.0, y)
            box(top, layers["via1"], x + 3.305, y + 0.205, x + 3.495, y + 0.395)
            box(top, layers["metal2"], x + 3.2, y + 0.1, x + 3.6, y + 0.5)
            box(top, layers["via2"], x + 3.305, y + 0.205, x + 3.495, y + 0.395)
            box(top, layers["via2"], x - 0.03, y + 0.205, x + 0.16, y + 0.395)
            box(top, layers["metal3"], x - 0.1, y + 0.1, x + 3.6, y + 0.5)
        flagged += violates
        verdict = "must be flagged" if violates else "must pass"
        print(f"antenna_gates: {name}, a {length} um Metal2 wire, {verdict}")

    layout.write(args.gds)
    print(f"antenna_gates: wrote {args.gds}, {len(CASES)} gates, {flagged} must be flagged")


if __name__ == "__main__":
    main()
