#!/usr/bin/env python3
"""Cut spacing of a GDS, measured in any direction.

The kit's design rule manual asks a least spacing between cuts of V4 to V7 measured in any direction (rules
V4.S.1-2-3 to V7.S.1-2-3), corner to corner included. This check reads every cut of those layers in the whole
layout, flattened, merges overlapping cuts, and measures the gap between each pair of cuts that lie within the
spacing of each other: the gap between two rectangles is hypot(dx, dy), where dx and dy are the gaps of their
x and y spans (0 where the spans overlap). A pair closer than the rule is a fault, and so is a merged cut that is
not a rectangle. It prints one line a layer and the first places of each, and ends with

    cut_spacing NAME: PASS        or        cut_spacing NAME: FAIL

and exits 1 on a fault or on anything that it could not read (no file, no top cell, a layer with no cut).

    python3 scripts/cut_spacing.py NAME GDS [--layers V6,V7] [--report FILE] [--allow-empty V4,V5]
"""
import argparse
import math
import sys
from collections import defaultdict

import klayout.db as kdb

# Layer: (GDS layer, datatype, rule, least spacing in nm), from the kit's design rule manual.
RULES = {
    "V4": (45, 0, "V4.S.1-2-3", 33),
    "V5": (55, 0, "V5.S.1-2-3", 33),
    "V6": (65, 0, "V6.S.1-2-3", 45),
    "V7": (75, 0, "V7.S.1-2-3", 45),
}

BUCKET_UM = 0.1
SHOWN = 20


def cut_boxes(layout, top, layer, datatype):
    """Merged cuts of one layer, flat: a list of boxes in dbu, and the merged shapes that are not boxes."""
    index = layout.find_layer(layer, datatype)
    if index is None:
        return [], [], 0
    region = kdb.Region(top.begin_shapes_rec(index))
    raw = region.count()
    boxes = []
    odd = []
    for polygon in region.merged().each():
        if polygon.is_box():
            boxes.append(polygon.bbox())
        else:
            odd.append(polygon.bbox())
    return boxes, odd, raw


def gap(a, b):
    dx = max(0, b.left - a.right, a.left - b.right)
    dy = max(0, b.bottom - a.top, a.bottom - b.top)
    return math.hypot(dx, dy)


def close_pairs(boxes, least, bucket):
    """Pairs of boxes whose gap is below least (dbu). Each box is listed in every bucket that it reaches when
    grown by least, so that any two boxes within least of each other share at least one bucket."""
    buckets = defaultdict(list)
    for number, box in enumerate(boxes):
        for bx in range((box.left - least) // bucket, (box.right + least) // bucket + 1):
            for by in range((box.bottom - least) // bucket, (box.top + least) // bucket + 1):
                buckets[(bx, by)].append(number)
    pairs = {}
    for members in buckets.values():
        for i, first in enumerate(members):
            a = boxes[first]
            for second in members[i + 1:]:
                key = (min(first, second), max(first, second))
                if key in pairs:
                    continue
                distance = gap(a, boxes[second])
                if distance < least:
                    pairs[key] = distance
    return pairs


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("name")
    parser.add_argument("gds")
    parser.add_argument("--layers", default=",".join(RULES))
    parser.add_argument("--allow-empty", default="", help="layers that may hold no cut, such as V6 and V7 below M7")
    parser.add_argument("--report", help="every fault, one a line")
    args = parser.parse_args()

    layers = [name for name in args.layers.split(",") if name]
    allow_empty = {name for name in args.allow_empty.split(",") if name}
    for name in layers + sorted(allow_empty):
        if name not in RULES:
            print(f"cut_spacing {args.name}: no rule for layer {name}")
            print(f"cut_spacing {args.name}: FAIL")
            return 1

    layout = kdb.Layout()
    try:
        layout.read(args.gds)
    except Exception as error:  # any read failure fails the check
        print(f"cut_spacing {args.name}: can't read {args.gds}: {error}")
        print(f"cut_spacing {args.name}: FAIL")
        return 1
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"cut_spacing {args.name}: {len(tops)} top cells in {args.gds}, expected 1")
        print(f"cut_spacing {args.name}: FAIL")
        return 1
    top = tops[0]
    dbu_nm = layout.dbu * 1000.0
    bucket = int(round(BUCKET_UM * 1000.0 / dbu_nm))

    failed = False
    lines = []
    for name in layers:
        layer, datatype, rule, least_nm = RULES[name]
        least = int(math.ceil(least_nm / dbu_nm - 1e-9))
        boxes, odd, raw = cut_boxes(layout, top, layer, datatype)
        if not boxes and not odd:
            if name in allow_empty:
                print(f"{name} ({layer}/{datatype}) {rule} {least_nm} nm: no cut in the layout (allowed)")
                continue
            print(f"{name} ({layer}/{datatype}) {rule} {least_nm} nm: no cut in the layout")
            failed = True
            continue
        pairs = close_pairs(boxes, least, bucket)
        worst = min(pairs.values()) * dbu_nm if pairs else None
        verdict = "FAIL" if pairs or odd else "PASS"
        failed = failed or verdict == "FAIL"
        print(f"{verdict} {name} ({layer}/{datatype}) {rule} {least_nm} nm: {raw} cut shapes, {len(boxes)} merged "
              f"cuts, {len(pairs)} pairs closer" + (f" (least {worst:.1f} nm)" if pairs else "")
              + f", {len(odd)} merged cuts not rectangular")
        for (first, second), distance in sorted(pairs.items(), key=lambda item: item[1]):
            a, b = boxes[first], boxes[second]
            line = (f"{name} {rule}: {distance * dbu_nm:.1f} nm between ({a.left * layout.dbu:.3f}, "
                    f"{a.bottom * layout.dbu:.3f})-({a.right * layout.dbu:.3f}, {a.top * layout.dbu:.3f}) and "
                    f"({b.left * layout.dbu:.3f}, {b.bottom * layout.dbu:.3f})-({b.right * layout.dbu:.3f}, "
                    f"{b.top * layout.dbu:.3f}) um")
            lines.append(line)
        for box in odd:
            lines.append(f"{name} not rectangular: merged cut in ({box.left * layout.dbu:.3f}, "
                         f"{box.bottom * layout.dbu:.3f})-({box.right * layout.dbu:.3f}, {box.top * layout.dbu:.3f}) um")
    for line in lines[:SHOWN]:
        print("  " + line)
    if len(lines) > SHOWN:
        print(f"  ... {len(lines) - SHOWN} more" + (f" in {args.report}" if args.report else ""))
    if args.report:
        with open(args.report, "w") as report:
            report.write("".join(line + "\n" for line in lines))
    print(f"cut_spacing {args.name}: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
