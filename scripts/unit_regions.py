#!/usr/bin/env python3
# ----------------------------------------------------------------
# unit_regions.py
# Cell area of each unit by floorplan region
# ----------------------------------------------------------------
#
# The regions follow the macro stack: the west column, the gap between
# the macro columns, the channels, the back-to-back gap, the east column
# beside the stack and the north band above it. A cell belongs to the
# region that holds its centre, and to the unit named by the first level
# of its instance name.

import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_audit  # noqa: E402
from check_floorplan import CheckError, read_def, read_lef  # noqa: E402

REGIONS = ("west column", "column gap", "channel A", "back-to-back", "channel B", "east column", "north band")


def regions_of(design, masters, core):
    macros = [(component["x"], component["y"], component["x"] + masters[component["master"]]["width"],
               component["y"] + masters[component["master"]]["height"])
              for component in design["components"].values() if masters[component["master"]]["class"] == "BLOCK"]
    if len(macros) != 8:
        raise CheckError(f"{len(macros)} macros in the DEF, expected 8")
    levels = sorted({round(box[1], 2) for box in macros})
    tops = sorted({round(box[3], 2) for box in macros})
    if len(levels) != 4 or len(tops) != 4:
        raise CheckError("the macros do not stand in four rows")
    west = min(box[0] for box in macros)
    east = max(box[2] for box in macros)
    gap = (min(box[2] for box in macros), max(box[0] for box in macros))
    x0, y0, x1, y1 = core

    def region(x, y):
        if y >= tops[3]:
            return "north band"
        if x >= east:
            return "east column"
        if x < west:
            return "west column"
        if gap[0] <= x < gap[1]:
            return "column gap"
        if tops[0] <= y < levels[1]:
            return "channel A"
        if tops[2] <= y < levels[3]:
            return "channel B"
        if tops[1] <= y < levels[2]:
            return "back-to-back"
        return None

    band = tops[3] - y0
    areas = {
        "west column": (west - x0) * band,
        "column gap": (gap[1] - gap[0]) * band,
        "channel A": (east - west) * (levels[1] - tops[0]),
        "back-to-back": (east - west) * (levels[2] - tops[1]),
        "channel B": (east - west) * (levels[3] - tops[2]),
        "east column": (x1 - east) * band,
        "north band": (x1 - x0) * (y1 - tops[3]),
    }
    return region, areas


def main():
    parser = argparse.ArgumentParser(description="Cell area of each unit by floorplan region.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or final DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--core", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    options = parser.parse_args()

    try:
        masters, _ = read_lef(options.lef)
        design = read_def(options.def_file)
        region, areas = regions_of(design, masters, options.core)
    except (OSError, CheckError, cell_audit.AuditError, KeyError, ValueError) as error:
        print(f"unit_regions: FAIL cannot read the layout: {error}", file=sys.stderr)
        return 2

    table = collections.defaultdict(lambda: collections.Counter())
    unplaced = 0
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if master["class"] == "BLOCK" or component["x"] is None:
            unplaced += component["x"] is None
            continue
        where = region(component["x"] + master["width"] / 2, component["y"] + master["height"] / 2)
        if where is None:
            print(f"unit_regions: FAIL cell {name} stands over a macro", file=sys.stderr)
            return 1
        unit = name.split(".")[0].split("/")[0] if name.startswith("u_") else "other"
        table[unit][where] += master["width"] * master["height"]
    if unplaced:
        print(f"unit_regions: FAIL {unplaced} cells unplaced", file=sys.stderr)
        return 1

    print(f"{'unit':<14}" + "".join(f"{title:>14}" for title in REGIONS) + f"{'all':>12}")
    totals = collections.Counter()
    for unit in sorted(table):
        totals.update(table[unit])
        print(f"{unit:<14}" + "".join(f"{table[unit][title]:>14.0f}" for title in REGIONS)
              + f"{sum(table[unit].values()):>12.0f}")
    print(f"{'all cells':<14}" + "".join(f"{totals[title]:>14.0f}" for title in REGIONS)
          + f"{sum(totals.values()):>12.0f}")
    print(f"{'region area':<14}" + "".join(f"{areas[title]:>14.0f}" for title in REGIONS))
    print(f"{'density %':<14}" + "".join(f"{100 * totals[title] / areas[title]:>14.1f}" if areas[title] else
                                         f"{'-':>14}" for title in REGIONS))
    return 0


if __name__ == "__main__":
    sys.exit(main())
