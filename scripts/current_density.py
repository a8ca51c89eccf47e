#!/usr/bin/env python3
# ----------------------------------------------------------------
# current_density.py
# Supply wire and via currents against the kit's DC limits
# ----------------------------------------------------------------
#
# The limits are the technology LEF's DCCURRENTDENSITY AVERAGE: mA per
# um of width on a routing layer, mA per cut on a cut layer. The drop
# analysis gives each segment's current but not its width or cut count,
# so each wire segment is held to its layer's minimum width and each via
# segment to a single cut. A pass therefore holds for every real shape.

import argparse
import csv
import re
import sys
from collections import defaultdict


def read_limits(lef_path):
    try:
        text = open(lef_path).read()
    except OSError as error:
        sys.exit(f"current_density: FAIL, {error}")
    layers = {}
    for match in re.finditer(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        kind = re.search(r"^\s*TYPE\s+(\w+)", body, re.M)
        density = re.search(r"^\s*DCCURRENTDENSITY\s+AVERAGE\s+([\d.]+)", body, re.M)
        width = re.search(r"^\s*WIDTH\s+([\d.]+)", body, re.M)
        if kind and density:
            layers[name] = (kind.group(1), float(density.group(1)), float(width.group(1)) if width else None)
    if not layers:
        sys.exit(f"current_density: FAIL, no DCCURRENTDENSITY read from {lef_path}")
    return layers


def cut_between(layers, lower, upper, order):
    """The cut layer between two routing layers, by the LEF's layer order."""
    first, second = sorted((order.index(lower), order.index(upper)))
    cuts = [name for name in order[first + 1:second] if layers.get(name, ("",))[0] == "CUT"]
    return cuts[0] if len(cuts) == 1 else None


def main():
    parser = argparse.ArgumentParser(description="supply currents against the technology LEF's DC limits")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--scale", type=float, default=1.0, help="factor on every current (for a trial)")
    parser.add_argument("currents", nargs="+", help="NET.current.csv files of the drop analysis")
    args = parser.parse_args()

    layers = read_limits(args.lef)
    order = re.findall(r"^LAYER\s+(\S+)\s*$", open(args.lef).read(), re.M)
    worst = defaultdict(lambda: (0.0, None))
    failed = 0
    for path in args.currents:
        try:
            handle = open(path)
        except OSError as error:
            sys.exit(f"current_density: FAIL, {error}")
        rows = 0
        with handle:
            reader = csv.reader(handle)
            header = next(reader, None)
            if not header or len(header) != 7 or header[-1].strip() != "Current":
                sys.exit(f"current_density: FAIL, {path}: unexpected header {header}")
            for row in reader:
                rows += 1
                try:
                    lower, upper, current = row[0], row[3], abs(float(row[6])) * 1e3 * args.scale
                except (IndexError, ValueError):
                    sys.exit(f"current_density: FAIL, {path}: cannot read '{','.join(row)}'")
                if lower == upper:
                    layer = lower
                    if layer not in layers or layers[layer][2] is None:
                        sys.exit(f"current_density: FAIL, {path}: no limit or width for {layer}")
                    limit = layers[layer][1] * layers[layer][2]
                else:
                    if lower not in order or upper not in order:
                        sys.exit(f"current_density: FAIL, {path}: unknown layers {lower}, {upper}")
                    layer = cut_between(layers, lower, upper, order)
                    if layer is None:
                        sys.exit(f"current_density: FAIL, {path}: no single cut layer between {lower} and {upper}")
                    limit = layers[layer][1]
                ratio = current / limit
                if ratio > worst[layer][0]:
                    worst[layer] = (ratio, f"{path.rsplit('/', 1)[-1]}: {current:.4f} mA at "
                                           f"({row[1]}, {row[2]}) against {limit:.3f} mA")
                if ratio > 1.0:
                    failed += 1
        if rows == 0:
            sys.exit(f"current_density: FAIL, {path} holds no segment")
    for layer in order:
        if layer in worst:
            ratio, where = worst[layer]
            print(f"{layer:10s} {100 * ratio:7.2f}% of its limit, worst {where}")
    if failed:
        print(f"FAIL current density: {failed} segments over their limit")
        return 1
    print("PASS current density: every segment within its limit (minimum width, one cut)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
