#!/usr/bin/env python3
# ----------------------------------------------------------------
# utilization.py
# Core utilization of a placed or routed DEF
# ----------------------------------------------------------------

import argparse
import sys

from layout_views import LayoutError, core_box, def_layout, lef_macros, lef_sites

# Physical-only cells count as free space
FREE_CLASSES = {("CORE", "SPACER"), ("CORE", "ANTENNACELL"), ("CORE", "WELLTAP")}


def main():
    parser = argparse.ArgumentParser(description="Utilization of the core by cells and macros")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--max-pct", type=float, required=True)
    args = parser.parse_args()

    try:
        macros = lef_macros(args.lef)
        layout = def_layout(args.def_path)
        x0, y0, x1, y1 = core_box(layout, lef_sites(args.lef))
    except LayoutError as error:
        print(f"FAIL utilization: {error}")
        return 1

    cells = blocks = free = 0.0
    counted = 0
    for component in layout["components"]:
        master = macros.get(component["master"])
        if master is None:
            print(f"FAIL utilization: {component['name']} has master {component['master']}, which no LEF holds")
            return 1
        if not component["placed"]:
            print(f"FAIL utilization: {component['name']} is not placed")
            return 1
        area = master["width"] * master["height"]
        if master["class"] == "BLOCK":
            blocks += area
        elif (master["class"], master["subclass"]) in FREE_CLASSES:
            free += area
        else:
            cells += area
            counted += 1

    core = (x1 - x0) * (y1 - y0)
    if core <= 0 or counted == 0:
        print("FAIL utilization: empty core or no cells")
        return 1
    share = 100.0 * (cells + blocks) / core
    verdict = "PASS" if share <= args.max_pct else "FAIL"
    print(f"{verdict} utilization {share:.1f}% of a core of {core / 1e6:.3f} mm2 "
          f"({counted} cells, {cells / 1e6:.3f} mm2; macros {blocks / 1e6:.3f} mm2; limit {args.max_pct:.0f}%)")
    print(f"INFO fill and diodes {free / 1e6:.3f} mm2, not counted")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
