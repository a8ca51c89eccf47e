#!/usr/bin/env python3
# ----------------------------------------------------------------
# gap_classes.py
# Column gap demand by net class and region
# ----------------------------------------------------------------

import argparse
import collections
import re
import sys

CLASSES = ["buffer buses", "memory BIST", "clock", "scan", "tie", "reset", "other"]
RESET_UNITS = {"u_core_reset", "u_reg_reset", "u_data_reset", "u_transfer_reset"}


def net_class(name, source, sinks, from_units, to_units):
    text = " ".join([name, source, sinks])
    if re.search(r"(^|[ ./])(clk|clkbuf|clk_gate|reg_clk)", text) or "/GCLK" in sinks or source.startswith("port clk"):
        return "clock"
    if re.search(r"/(SI|SCE|SE)\b", sinks) or "scan_" in text:
        return "scan"
    if "sg13g2_tie" in source or re.search(r"(^|/)tie", source):
        return "tie"
    if from_units & RESET_UNITS or "/RESET_B" in sinks and not to_units - RESET_UNITS - {"port"}:
        return "reset"
    buffers = {"u_buffer_a", "u_buffer_b"}
    if (from_units | to_units) <= {"u_bist", "port"} or (to_units <= {"u_bist"} and to_units):
        return "memory BIST"
    if (from_units | to_units) & buffers:
        return "buffer buses"
    if "u_bist" in from_units | to_units:
        return "memory BIST"
    return "other"


def main():
    parser = argparse.ArgumentParser(description="gap demand by net class")
    parser.add_argument("demand", help="report of gap_demand.tcl")
    parser.add_argument("--channel", type=float, default=180.0, help="channel height in um")
    parser.add_argument("--back-to-back", type=float, default=40.0, help="gap between rows 2 and 3 in um")
    parser.add_argument("--macro-height", type=float, default=336.46)
    args = parser.parse_args()

    try:
        lines = open(args.demand).read().splitlines()
    except OSError as error:
        sys.exit(f"gap_classes: FAIL, {error}")
    head = re.match(r"# gap (\S+) (\S+) stack (\S+) (\S+)$", lines[0] if lines else "")
    if not head or len(lines) < 3:
        sys.exit("gap_classes: FAIL, the report has no gap line or no nets")
    stack_y0 = float(head.group(3))
    height = args.macro_height
    row2 = stack_y0 + height + args.channel
    row3 = row2 + height + args.back_to_back
    row4 = row3 + height + args.channel
    regions = [("row 1", stack_y0 + height), ("channel A", row2), ("row 2", row2 + height),
               ("rows 2-3", row3), ("row 3", row3 + height), ("channel B", row4),
               ("row 4", row4 + height), ("north", 1e9)]

    def region(y):
        for label, top in regions:
            if y <= top + 1.0:
                return label
        return "north"

    counts = collections.Counter()
    lengths = collections.Counter()
    rows = collections.defaultdict(collections.Counter)
    for number, line in enumerate(lines[2:], start=3):
        fields = line.split("\t")
        if len(fields) != 15:
            sys.exit(f"gap_classes: FAIL, line {number} has {len(fields)} fields, expected 15")
        name, _, _, _, _, y_min, _, y_max, gap_y0, gap_y1, length, source, sinks, from_units, to_units = fields
        kind = net_class(name, source, sinks, set(filter(None, from_units.split(","))),
                         set(filter(None, to_units.split(","))))
        counts[kind] += 1
        lengths[kind] += float(length)
        for label, top in regions[1:7]:
            bottom = [t for lab, t in regions if lab == label]
            previous = regions[[lab for lab, _ in regions].index(label) - 1][1]
            if float(gap_y0) < top and float(gap_y1) > previous:
                rows[label][kind] += 1
        del y_min, y_max

    print(f"{'class':14s} {'nets':>6s} {'gap length um':>14s}   " +
          " ".join(f"{label:>10s}" for label, _ in regions[1:7]))
    for kind in CLASSES:
        print(f"{kind:14s} {counts[kind]:6d} {lengths[kind]:14.0f}   " +
              " ".join(f"{rows[label][kind]:10d}" for label, _ in regions[1:7]))
    total = sum(counts.values())
    print(f"{'total':14s} {total:6d} {sum(lengths.values()):14.0f}   " +
          " ".join(f"{sum(rows[label].values()):10d}" for label, _ in regions[1:7]))


if __name__ == "__main__":
    main()
