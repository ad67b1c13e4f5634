#!/usr/bin/env python3
"""Merge a partition's two timing-view passes of one corner into its view (flow/l2p_top/views.tcl).

Usage: merge_views.py OUT SETUP_LIB HOLD_LIB MAX_TRANSITION

The two files come from write_timing_model on one database and differ only in their numbers. The view takes each
setup constraint from SETUP_LIB and all else (hold constraints, arcs, clock tree paths) from HOLD_LIB, and gives
every input pin that is not a clock max_transition MAX_TRANSITION (in the library's time unit). The script fails
where the two files differ in anything but numbers, or where it finds no setup or no hold constraint.
"""

import re
import sys

NUMBER = re.compile(r"-?\d+(\.\d+)?(e[-+]?\d+)?")


def skeleton(line):
    return NUMBER.sub("#", line)


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: merge_views.py OUT SETUP_LIB HOLD_LIB MAX_TRANSITION")
    out_path, setup_path, hold_path, limit = sys.argv[1:]
    float(limit)
    files = []
    for path in (setup_path, hold_path):
        with open(path) as handle:
            files.append(handle.read().split("\n"))
    setup, hold = files
    if len(setup) != len(hold):
        sys.exit(f"merge_views: {setup_path} and {hold_path} have {len(setup)} and {len(hold)} lines")

    merged = []
    timing_type = None
    depth_at_timing = None
    depth = 0
    pin_is_input = False
    pin_is_clock = False
    pin_start = None
    counts = {"setup": 0, "hold": 0, "limits": 0}
    for number, (line_setup, line_hold) in enumerate(zip(setup, hold), 1):
        line = line_hold
        if skeleton(line_setup) != skeleton(line_hold):
            sys.exit(f"merge_views: line {number} differs beyond its numbers: {line_setup.strip()!r}, "
                     f"{line_hold.strip()!r}")
        stripped = line.strip()
        if stripped.startswith("pin("):
            pin_start = len(merged)
            pin_is_input = False
            pin_is_clock = False
        if stripped == "direction : input;":
            pin_is_input = True
        if stripped == "clock : true;":
            pin_is_clock = True
        if stripped.startswith("timing()"):
            depth_at_timing = depth
            timing_type = None
        match = re.match(r"timing_type : (\w+);", stripped)
        if match:
            timing_type = match.group(1)
        chosen = line
        if timing_type and timing_type.startswith("setup_"):
            chosen = line_setup
        merged.append(chosen)
        depth += line.count("{") - line.count("}")
        if depth_at_timing is not None and depth <= depth_at_timing:
            if timing_type and timing_type.startswith("setup_"):
                counts["setup"] += 1
            elif timing_type and timing_type.startswith("hold_"):
                counts["hold"] += 1
            depth_at_timing = None
            timing_type = None
        # After a pin's direction and clock lines, an input data pin gets its limit once.
        if pin_start is not None and stripped.startswith("capacitance :") and pin_is_input and not pin_is_clock:
            indent = line[:len(line) - len(line.lstrip())]
            merged.append(f"{indent}max_transition : {limit};")
            counts["limits"] += 1
            pin_start = None
    if not counts["setup"] or not counts["hold"]:
        sys.exit(f"merge_views: {counts['setup']} setup and {counts['hold']} hold constraint groups found")
    with open(out_path, "w") as out:
        out.write("\n".join(merged))
    print(f"merge_views: {out_path}: {counts['setup']} setup and {counts['hold']} hold constraint groups, "
          f"max_transition {limit} on {counts['limits']} input pins")


if __name__ == "__main__":
    main()
