#!/usr/bin/env python3
# ----------------------------------------------------------------
# hold_share.py
# Hold buffer area as a share of cell area
# ----------------------------------------------------------------

import argparse
import sys

from layout_views import LayoutError, def_layout, lef_macros

FREE_CLASSES = {("CORE", "SPACER"), ("CORE", "ANTENNACELL"), ("CORE", "WELLTAP")}


def main():
    parser = argparse.ArgumentParser(description="Area of hold buffers against the standard cell area")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", required=True, help="instance name prefix that hold repair gives its buffers")
    parser.add_argument("--max-pct", type=float, required=True)
    args = parser.parse_args()

    try:
        macros = lef_macros(args.lef)
        layout = def_layout(args.def_path)
    except LayoutError as error:
        print(f"FAIL hold buffers: {error}")
        return 1

    cells = hold = 0.0
    count = 0
    masters = {}
    for component in layout["components"]:
        master = macros.get(component["master"])
        if master is None:
            print(f"FAIL hold buffers: {component['name']} has master {component['master']}, which no LEF holds")
            return 1
        if master["class"] == "BLOCK" or (master["class"], master["subclass"]) in FREE_CLASSES:
            continue
        area = master["width"] * master["height"]
        cells += area
        if component["name"].startswith(args.prefix):
            hold += area
            count += 1
            masters[component["master"]] = masters.get(component["master"], 0) + 1

    if cells == 0:
        print("FAIL hold buffers: no standard cells in the DEF")
        return 1
    share = 100.0 * hold / cells
    verdict = "PASS" if share < args.max_pct else "FAIL"
    kinds = ", ".join(f"{masters[name]} {name}" for name in sorted(masters))
    print(f"{verdict} hold buffers {share:.2f}% of cell area ({count} cells, {hold:.0f} of {cells:.0f} um2; "
          f"limit under {args.max_pct:.0f}%)")
    if kinds:
        print(f"INFO {kinds}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
