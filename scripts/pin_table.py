#!/usr/bin/env python3
# ----------------------------------------------------------------
# pin_table.py
# Pin table of the block from its DEF
# ----------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

EDGE_ORDER = ["west", "north", "east", "south"]
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}


class DefError(Exception):
    pass


# ----------------------------------------------------------------
# DEF
# ----------------------------------------------------------------

def read_pins(path):
    """Die outline in um and the pins as name, direction, use and shapes (layer, box in um)."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        raise DefError(f"{path}: no UNITS, DIEAREA or PINS section")
    scale = float(units.group(1))
    outline = [int(value) / scale for value in die.groups()]

    pins = []
    for entry in re.split(r"^\s*- ", section.group(2), flags=re.M)[1:]:
        head = re.match(r"(\S+) \+ NET (\S+)(.*)", entry, re.S)
        if not head:
            raise DefError(f"{path}: cannot read pin {entry[:60]!r}")
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        shapes = []
        for port in entry.split("+ PORT")[1:]:
            location = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not location:
                raise DefError(f"{path}: pin {head.group(1)} has a port without a location")
            if location.group(3) != "N":
                raise DefError(f"{path}: pin {head.group(1)} is in orientation {location.group(3)}, not read here")
            x, y = int(location.group(1)), int(location.group(2))
            for layer, *box in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                x1, y1, x2, y2 = (int(value) for value in box)
                shapes.append((layer, ((x + x1) / scale, (y + y1) / scale, (x + x2) / scale, (y + y2) / scale)))
        if not shapes:
            raise DefError(f"{path}: pin {head.group(1)} has no shape")
        pins.append({
            "name": head.group(1),
            "direction": DIRECTIONS.get(direction.group(1) if direction else "", "?"),
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes,
        })
    if len(pins) != int(section.group(1)):
        raise DefError(f"{path}: PINS gives {section.group(1)} pins, {len(pins)} read")
    return outline, pins


def edge_of(box, outline):
    x1, y1, x2, y2 = box
    left, bottom, right, top = outline
    touching = [edge for edge, hit in (("west", x1 <= left), ("east", x2 >= right),
                                       ("south", y1 <= bottom), ("north", y2 >= top)) if hit]
    if len(touching) != 1:
        raise DefError(f"a pin shape at {box} touches {len(touching)} edges")
    return touching[0]


# ----------------------------------------------------------------
# Tables
# ----------------------------------------------------------------

def split_name(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def bits_text(bus, bits):
    """Port name with its bits as ranges, highest first, as in bus[27:0]."""
    if bits == [None]:
        return bus
    ranges = []
    for bit in sorted(bits, reverse=True):
        if ranges and ranges[-1][1] == bit + 1:
            ranges[-1][1] = bit
        else:
            ranges.append([bit, bit])
    return bus + ",".join(f"[{high}]" if high == low else f"[{high}:{low}]" for high, low in ranges)


def rst_table(caption, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "   " + "  ".join("=" * width for width in widths)

    def line(cells):
        return ("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths))).rstrip()

    return "\n".join([f".. table:: {caption}", "", rule, line(header), rule, *map(line, rows), rule])


def signal_rows(outline, pins, gap):
    """One row for each run of a port's pins along an edge, a run ending at a gap wider than gap um."""
    groups = defaultdict(list)
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            raise DefError(f"signal pin {pin['name']} has {len(pin['shapes'])} shapes")
        layer, box = pin["shapes"][0]
        edge = edge_of(box, outline)
        along = (box[1] + box[3]) / 2 if edge in ("west", "east") else (box[0] + box[2]) / 2
        bus, bit = split_name(pin["name"])
        groups[(edge, bus)].append((along, bit, layer, pin["direction"]))

    rows = []
    for (edge, bus), members in groups.items():
        members.sort(key=lambda member: member[0])
        runs = [[members[0]]]
        for member in members[1:]:
            if member[0] - runs[-1][-1][0] > gap:
                runs.append([])
            runs[-1].append(member)
        for run in runs:
            layers = sorted({layer for _, _, layer, _ in run})
            directions = sorted({direction for _, _, _, direction in run})
            rows.append((EDGE_ORDER.index(edge), run[0][0], [
                edge, f"``{bits_text(bus, [bit for _, bit, _, _ in run])}``", "/".join(directions), len(run),
                "/".join(layers), f"{run[0][0]:,.2f}", f"{run[-1][0]:,.2f}"]))
    return [row for _, _, row in sorted(rows, key=lambda item: (item[0], item[1]))]


def centre(box):
    return round((box[0] + box[2]) / 2, 3)


def supply_rows(outline, pins):
    """Straps of each supply pin: those over most of the die height, with their pitch, and the short ones."""
    height = outline[3] - outline[1]
    rows = []
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        by_layer = defaultdict(list)
        for layer, box in pin["shapes"]:
            if box[3] - box[1] <= box[2] - box[0]:
                raise DefError(f"supply pin {pin['name']} has a shape that is not upright at {box}")
            by_layer[layer].append(box)
        for layer, boxes in sorted(by_layer.items()):
            long = sorted({centre(box) for box in boxes if box[3] - box[1] > 0.9 * height})
            short = [box for box in boxes if box[3] - box[1] <= 0.9 * height]
            widths = sorted({round(box[2] - box[0], 3) for box in boxes})
            steps = [round(high - low, 2) for low, high in zip(long, long[1:])]
            pitch = max(set(steps), key=steps.count) if steps else 0.0
            where = ", ".join(f"{x:,.2f}" for x in sorted({centre(box) for box in short}))
            rows.append([f"``{pin['name']}``", layer, "/".join(f"{width:g}" for width in widths), len(long),
                         f"{pitch:,.2f}", f"{long[0]:,.2f}" if long else "-", f"{long[-1]:,.2f}" if long else "-",
                         f"{len(short)} at x = {where}" if short else "none"])
    return rows


def main():
    parser = argparse.ArgumentParser(description="Print the pin tables of a block from its DEF, as reStructuredText.")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the final layout")
    parser.add_argument("--gap", type=float, default=200.0, help="gap in um that ends a run of a port's pins")
    parser.add_argument("--signal-caption", default="Signal pins")
    parser.add_argument("--supply-caption", default="Supply pins")
    options = parser.parse_args()

    try:
        outline, pins = read_pins(options.def_path)
        signals = signal_rows(outline, pins, options.gap)
        supplies = supply_rows(outline, pins)
    except (OSError, DefError) as error:
        print(f"pin_table: {error}", file=sys.stderr)
        return 2

    print(rst_table(options.signal_caption,
                    ["Edge", "Port", "Dir", "Pins", "Layer", "From (um)", "To (um)"], signals))
    print()
    print(rst_table(options.supply_caption,
                    ["Net", "Layer", "Width (um)", "Full straps", "Pitch (um)", "First x (um)", "Last x (um)",
                     "Short straps"], supplies))
    return 0


if __name__ == "__main__":
    sys.exit(main())
