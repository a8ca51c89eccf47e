#!/usr/bin/env python3
# ----------------------------------------------------------------
# route_budget.py
# Track demand against capacity across the macro stack
# ----------------------------------------------------------------
#
# Each signal net is taken as the box around its pins (cell centres, and
# for a macro pin the middle of the macro's pin edge). A net whose box
# crosses the middle of a macro row must pass that row in a column beside
# or between the macros, on the vertical layers; a net whose box crosses
# the column gap inside one channel band takes that channel's horizontal
# layers. Demand is counted against the tracks of those layers after the
# global router's adjustments, which makes it a lower bound: a net that
# detours or a box crossed twice counts once.

import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_audit  # noqa: E402
from check_floorplan import CheckError, read_def, read_lef  # noqa: E402

PITCH = 0.48, 0.42   # vertical and horizontal track pitch, um (tracks.tcl)


def macro_boxes(design, masters):
    boxes = {}
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if master["class"] == "BLOCK":
            boxes[name] = (component["x"], component["y"], component["x"] + master["width"],
                           component["y"] + master["height"], component["orient"])
    if len(boxes) not in (8, 16):
        raise CheckError(f"{len(boxes)} macros in the DEF, expected 8 or 16")
    return boxes


def net_boxes(design, masters, macros):
    boxes = []
    for net, connections in design["nets"].items():
        if net in ("VDD", "VSS"):
            continue
        points = []
        for owner, pin in connections:
            if owner == "PIN":
                port = design["pins"].get(pin)
                if port and port["x"] is not None:
                    points.append((port["x"], port["y"]))
                continue
            component = design["components"][owner]
            if owner in macros:
                x0, y0, x1, y1, orient = macros[owner]
                points.append(((x0 + x1) / 2, y1 if orient == "FS" else y0))
            else:
                master = masters[component["master"]]
                points.append((component["x"] + master["width"] / 2, component["y"] + master["height"] / 2))
        if len(points) > 1:
            xs, ys = zip(*points)
            boxes.append((min(xs), min(ys), max(xs), max(ys)))
    return boxes


def main():
    parser = argparse.ArgumentParser(description="Route demand across the macro stack against track capacity.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--core", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--vertical-use", type=float, default=0.5,
                        help="share of Metal2 and Metal4 tracks free in the columns beside the macros")
    parser.add_argument("--horizontal-use", type=float, default=0.9,
                        help="share of Metal3 and Metal5 tracks free in the channels")
    options = parser.parse_args()

    try:
        masters, _ = read_lef(options.lef)
        design = read_def(options.def_file)
        macros = macro_boxes(design, masters)
        nets = net_boxes(design, masters, macros)
    except (OSError, CheckError, cell_audit.AuditError, KeyError, ValueError) as error:
        print(f"route_budget: FAIL cannot read the layout: {error}", file=sys.stderr)
        return 2

    rows = collections.defaultdict(list)
    for box in macros.values():
        rows[round(box[1], 2)].append(box)
    levels = sorted(rows)
    if len(levels) != len(macros) // 2 or any(len(rows[level]) != 2 for level in levels):
        print("route_budget: FAIL the macros do not stand in rows of two", file=sys.stderr)
        return 2
    west = min(box[0] for box in macros.values())
    gap = (min(box[2] for box in macros.values()), max(box[0] for box in macros.values()))
    east = max(box[2] for box in macros.values())
    top = [max(box[3] for box in rows[level]) for level in levels]
    core_x0, _, core_x1, _ = options.core

    print(f"{'cut':<34}{'nets':>7}{'tracks':>9}{'use':>7}")
    status = 0

    # Vertical passes beside and between the macros of each row
    columns = [("west column", core_x0, west), ("column gap", gap[0], gap[1]), ("east column", east, core_x1)]
    for index, level in enumerate(levels, 1):
        middle = (level + top[index - 1]) / 2
        crossing = [box for box in nets if box[1] < middle < box[3]]
        tracks = sum(2 * (x1 - x0) / PITCH[0] * options.vertical_use for _, x0, x1 in columns)
        print(f"{'row ' + str(index) + ' (all columns)':<34}{len(crossing):>7}{tracks:>9.0f}"
              f"{100 * len(crossing) / tracks:>6.0f}%")
        status |= len(crossing) > tracks

    # Horizontal passes along each channel at the column gap
    channels = [(f"channel {'ABCD'[index // 2]}", top[index], levels[index + 1]) for index in range(0, len(levels), 2)]
    middle_x = (gap[0] + gap[1]) / 2
    for name, y0, y1 in channels:
        crossing = [box for box in nets if box[0] < middle_x < box[2] and y0 <= box[1] and box[3] <= y1]
        tracks = 2 * (y1 - y0) / PITCH[1] * options.horizontal_use
        print(f"{name + ' at the column gap':<34}{len(crossing):>7}{tracks:>9.0f}{100 * len(crossing) / tracks:>6.0f}%")
        status |= len(crossing) > tracks
    print(f"macro rows at {', '.join(f'{level:.2f}' for level in levels)} um; columns "
          f"{', '.join(f'{name} {x1 - x0:.1f} um' for name, x0, x1 in columns)}")
    print("route_budget: " + ("FAIL demand over capacity" if status else "PASS every cut under its tracks"))
    return 1 if status else 0


if __name__ == "__main__":
    sys.exit(main())
