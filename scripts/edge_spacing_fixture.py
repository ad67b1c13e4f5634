#!/usr/bin/env python3
"""Writes the fixtures of the edge spacing check (scripts/edge_spacing.py): a good GDS with, on each of M1 to M3,
one pair of wires at the spacing of each rule S.1 to S.6, and a bad one that adds on M2 one pair for each rule
1 nm short of it (the corner pair 19.2 nm apart).

    python3 scripts/edge_spacing_fixture.py OUT_DIR
"""
import os
import sys

import klayout.db as kdb

LAYERS = {"M1": 19, "M2": 20, "M3": 30}


def box(x1, y1, x2, y2):
    return kdb.DBox(x1 / 1000.0, y1 / 1000.0, x2 / 1000.0, y2 / 1000.0)


def pairs(short):
    """One pair of wires a rule, 1000 nm apart, with the gap `short` nm under the rule's spacing (nm, 18 nm wide
    wires, 30 nm wide where an edge is to be of middle length)."""
    s = short
    return [
        # S.1: two long sides 18 nm apart.
        box(0, 0, 400, 18), box(0, 36 - s, 400, 54 - s),
        # S.2: an upright wire's tip 25 nm under a long side.
        box(1100, 0, 1118, 200), box(1000, 225 - s, 1400, 243 - s),
        # S.3: two 30 nm tips 27 nm apart.
        box(2000, 0, 2200, 30), box(2227 - s, 0, 2400, 30),
        # S.4: two 18 nm tips 31 nm apart.
        box(3000, 0, 3200, 18), box(3231 - s, 0, 3400, 18),
        # S.5: an 18 nm tip 31 nm from a 30 nm tip.
        box(4000, 0, 4200, 18), box(4231 - s, -6, 4400, 24),
        # S.6: corner to corner, 12 nm in x and 16 nm in y (20 nm), or 12 and 15 (19.2 nm).
        box(5000, 0, 5200, 18), box(5212, 34 - s, 5400, 52 - s),
    ]


def write(path, bad):
    layout = kdb.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("edge_fixture")
    wire_cell = layout.create_cell("wire_cell")
    for row, (name, gds_layer) in enumerate(LAYERS.items()):
        shapes = top.shapes(layout.layer(gds_layer, 0))
        for shape in pairs(0):
            shapes.insert(shape.moved(kdb.DVector(0, row * 1.0)))
    # A wire inside a placed cell is read too: its tip stands 31 nm from a top-level wire's tip on M2.
    wire_cell.shapes(layout.layer(20, 0)).insert(box(0, 0, 200, 18))
    top.insert(kdb.DCellInstArray(wire_cell.cell_index(), kdb.DTrans(kdb.DVector(0.0, 5.0))))
    top.shapes(layout.layer(20, 0)).insert(box(231, 5000, 400, 5018))
    if bad:
        shapes = top.shapes(layout.layer(20, 0))
        for shape in pairs(1):
            shapes.insert(shape.moved(kdb.DVector(0, 3.0)))
    layout.write(path)


def main():
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    write(os.path.join(out, "good.gds"), bad=False)
    write(os.path.join(out, "bad.gds"), bad=True)


if __name__ == "__main__":
    main()
