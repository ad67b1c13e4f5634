#!/usr/bin/env python3
"""Writes the fixtures of the cut spacing check (scripts/cut_spacing.py): a good GDS whose cuts stand at the
rules' spacings or just beyond, and a bad one that adds two V6 pairs 45 nm short: one corner to corner, whose x
and y spans don't overlap (30 nm in x and in y, 42.4 nm apart), and one side by side at 44 nm.

    python3 scripts/cut_spacing_fixture.py OUT_DIR
"""
import os
import sys

import klayout.db as kdb

CUT_NM = 32
# Layer: GDS layer and the rule's spacing in nm.
LAYERS = {"V4": (45, 33), "V5": (55, 33), "V6": (65, 45), "V7": (75, 45)}


def square(x_nm, y_nm):
    return kdb.DBox(x_nm / 1000.0, y_nm / 1000.0, (x_nm + CUT_NM) / 1000.0, (y_nm + CUT_NM) / 1000.0)


def write(path, bad):
    layout = kdb.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("cut_fixture")
    via = layout.create_cell("via_cell")
    for row, (name, (gds_layer, spacing)) in enumerate(LAYERS.items()):
        shapes = top.shapes(layout.layer(gds_layer, 0))
        y = row * 1000
        # Side by side at the spacing, and corner to corner with both gaps at the spacing.
        shapes.insert(square(0, y))
        shapes.insert(square(CUT_NM + spacing, y))
        shapes.insert(square(400, y))
        shapes.insert(square(400 + CUT_NM + spacing, y + CUT_NM + spacing))
        # Two cuts that overlap exactly merge into one.
        shapes.insert(square(800, y))
        shapes.insert(square(800, y))
    # A cut inside a placed cell is read too: it stands at the V6 spacing from a top-level cut.
    via.shapes(layout.layer(65, 0)).insert(square(0, 0))
    top.insert(kdb.DCellInstArray(via.cell_index(), kdb.DTrans(kdb.DVector(2.0, 2.0))))
    top.shapes(layout.layer(65, 0)).insert(square(2000 + CUT_NM + 45, 2000))
    if bad:
        shapes = top.shapes(layout.layer(65, 0))
        shapes.insert(square(3000, 3000))
        shapes.insert(square(3000 + CUT_NM + 30, 3000 + CUT_NM + 30))
        shapes.insert(square(4000, 3000))
        shapes.insert(square(4000 + CUT_NM + 44, 3000))
    layout.write(path)


def main():
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    write(os.path.join(out, "good.gds"), bad=False)
    write(os.path.join(out, "bad.gds"), bad=True)


if __name__ == "__main__":
    main()
