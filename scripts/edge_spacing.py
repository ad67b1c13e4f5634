#!/usr/bin/env python3
"""Spacing of M1 to M3 by the lengths of the facing edges, over a whole GDS.

The kit's design rule manual (M1-M3 design rules) sets the least spacing between two M1, M2 or M3 edges by their
lengths: short edges are under 24 nm (a wire's tip is 18 nm), middle edges 24 to 36 nm, long edges over 36 nm.

    S.1  long facing long                  18 nm   (side to side)
    S.2  short or middle facing long       25 nm   (tip to side)
    S.3  middle facing middle              27 nm   (tip to tip)
    S.4  short facing short                31 nm   (tip to tip)
    S.5  short facing middle               31 nm   (tip to tip)
    S.6  corner to corner                  20 nm   (edges whose spans don't overlap, measured in any direction)

This check reads each layer's drawing shapes in the whole layout, flattened and merged, sorts the merged edges
into the three classes and measures each pair of facing edges of the classes that a rule names: S.1 to S.5 by
projection (the edges' spans overlap), S.6 in any direction between edges whose spans don't overlap. A pair
closer than its rule is a fault, unless the rule is given in --stock: those are counted and printed, and not
judged. It prints one line a rule, the first places, and ends with

    edge_spacing NAME: PASS        or        edge_spacing NAME: FAIL

and exits 1 on a fault or on anything that it could not read (no file, no top cell, a layer with no shape).

    python3 scripts/edge_spacing.py NAME GDS [--layers M1,M2,M3] [--stock M1.S.4,M1.S.6] [--report FILE]
"""
import argparse
import sys

import klayout.db as kdb

# Layer: GDS layer and datatype of its drawing shapes.
LAYERS = {"M1": (19, 0), "M2": (20, 0), "M3": (30, 0)}
SHORT_NM = 24  # short edges are under this
LONG_NM = 36  # long edges are over this
# Rule: (first class, second class or None for pairs within the first, spacing in nm).
RULES = {
    "S.1": ("long", None, 18),
    "S.2": ("tip", "long", 25),
    "S.3": ("middle", None, 27),
    "S.4": ("short", None, 31),
    "S.5": ("short", "middle", 31),
    "S.6": ("corner", None, 20),
}
SHOWN = 20


def fail(name, message):
    print(f"edge_spacing {name}: {message}")
    print(f"edge_spacing {name}: FAIL")
    return 1


def measure(region, dbu_nm):
    """Edge pairs closer than each rule, by rule, for one merged layer."""
    def nm(value):
        return value / dbu_nm

    edges = region.edges()
    short_max = int(round(nm(SHORT_NM)))  # exclusive
    long_min = int(round(nm(LONG_NM))) + 1  # over 36 nm
    classes = {
        "short": edges.with_length(0, short_max, False),
        "middle": edges.with_length(short_max, long_min, False),
        "long": edges.with_length(long_min, None, False),
    }
    classes["tip"] = classes["short"] + classes["middle"]
    projection = kdb.Metrics.Projection
    found = {}
    for rule, (first, second, spacing) in RULES.items():
        least = int(round(nm(spacing)))
        if first == "corner":
            # Spans that don't overlap: projection under one database unit.
            pairs = region.space_check(least, False, kdb.Metrics.Euclidian, None, None, 1)
        elif second is None:
            pairs = classes[first].space_check(least, False, projection)
        else:
            pairs = classes[first].separation_check(classes[second], least, False, projection)
        found[rule] = pairs
    return found, {key: value.count() for key, value in classes.items() if key != "tip"}


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("name")
    parser.add_argument("gds")
    parser.add_argument("--layers", default=",".join(LAYERS))
    parser.add_argument("--stock", default="", help="rules, as M1.S.4, whose pairs are counted and not judged")
    parser.add_argument("--report", help="every pair, one a line")
    args = parser.parse_args()

    layers = [name for name in args.layers.split(",") if name]
    stock = {name for name in args.stock.split(",") if name}
    known = {f"{layer}.{rule}" for layer in LAYERS for rule in RULES}
    for name in layers:
        if name not in LAYERS:
            return fail(args.name, f"no layer {name}")
    for name in stock:
        if name not in known:
            return fail(args.name, f"no rule {name}")

    layout = kdb.Layout()
    try:
        layout.read(args.gds)
    except Exception as error:  # any read failure fails the check
        return fail(args.name, f"can't read {args.gds}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        return fail(args.name, f"{len(tops)} top cells in {args.gds}, expected 1")
    top = tops[0]
    dbu_nm = layout.dbu * 1000.0

    def um(value):
        return value * layout.dbu

    failed = False
    lines = []
    for name in layers:
        gds_layer, datatype = LAYERS[name]
        index = layout.find_layer(gds_layer, datatype)
        region = kdb.Region(top.begin_shapes_rec(index)) if index is not None else kdb.Region()
        if region.is_empty():
            print(f"{name} ({gds_layer}/{datatype}): no shape in the layout")
            failed = True
            continue
        merged = region.merged()
        found, counts = measure(merged, dbu_nm)
        print(f"{name} ({gds_layer}/{datatype}): {merged.count()} merged shapes; edges: {counts['short']} short, "
              f"{counts['middle']} middle, {counts['long']} long")
        for rule, pairs in found.items():
            full = f"{name}.{rule}"
            spacing = RULES[rule][2]
            count = pairs.count()
            least = min((pair.distance() for pair in pairs.each()), default=None)
            if count and full not in stock:
                verdict = "FAIL"
                failed = True
            else:
                verdict = "STOCK" if full in stock else "PASS"
            print(f"{verdict} {full} {spacing} nm: {count} pairs closer"
                  + (f" (least {least * dbu_nm:.1f} nm)" if count else ""))
            if full in stock:
                continue
            for pair in pairs.each():
                first, second = pair.first, pair.second
                lines.append(f"{full}: {pair.distance() * dbu_nm:.1f} nm between edges ({um(first.x1):.4f}, "
                             f"{um(first.y1):.4f})-({um(first.x2):.4f}, {um(first.y2):.4f}) and ({um(second.x1):.4f}, "
                             f"{um(second.y1):.4f})-({um(second.x2):.4f}, {um(second.y2):.4f}) um")
    for line in lines[:SHOWN]:
        print("  " + line)
    if len(lines) > SHOWN:
        print(f"  ... {len(lines) - SHOWN} more" + (f" in {args.report}" if args.report else ""))
    if args.report:
        with open(args.report, "w") as report:
            report.write("".join(line + "\n" for line in lines))
    print(f"edge_spacing {args.name}: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
