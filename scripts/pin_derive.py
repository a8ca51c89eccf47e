#!/usr/bin/env python3
# ----------------------------------------------------------------
# pin_derive.py
# Signal pin positions of a derivative outline from the product's
# ----------------------------------------------------------------
#
# Every pin stays on its edge, in the same order along it, on the same
# layer and with the same shape. A pin on the west or east edge keeps its
# height unless it lies in a band of its edge that is moved (--move, a
# shift) or squeezed into another (--squeeze, a linear map); a pin on the north or
# south edge keeps its x. The new positions are snapped to the routing
# track pitch of the pin's layer and kept at least --spacing apart along
# the edge, in the original order.

import argparse
import math
import re
import shlex
import sys

PLACE_PIN = re.compile(r"^place_pin -pin_name \{(?P<name>[^}]+)\} -layer (?P<layer>\S+) "
                       r"-location \{(?P<x>\S+) (?P<y>\S+)\} -pin_size \{(?P<w>\S+) (?P<h>\S+)\}\s*$")


class DeriveError(Exception):
    pass


def read_pins(path, die):
    pins = []
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            match = PLACE_PIN.match(line)
            if not match:
                raise DeriveError(f"{path}:{number}: not a place_pin line: {line.strip()}")
            pin = {key: match.group(key) for key in ("name", "layer")}
            for key in ("x", "y", "w", "h"):
                pin[key] = float(match.group(key))
            distances = {"west": pin["x"] - pin["w"] / 2, "east": die[0] - (pin["x"] + pin["w"] / 2),
                         "south": pin["y"] - pin["h"] / 2, "north": die[1] - (pin["y"] + pin["h"] / 2)}
            edge = min(distances, key=distances.get)
            if distances[edge] > 0.01:
                raise DeriveError(f"{path}:{number}: pin {pin['name']} touches no edge of the {die[0]} by {die[1]} die")
            pin["edge"] = edge
            pins.append(pin)
    if not pins:
        raise DeriveError(f"{path}: no place_pin lines")
    return pins


def along(pin):
    return pin["y"] if pin["edge"] in ("west", "east") else pin["x"]


def derive(pins, die, moves, squeezes, pitch, spacing):
    placed = []
    for edge in ("west", "east", "north", "south"):
        members = sorted((pin for pin in pins if pin["edge"] == edge), key=along)
        last = -math.inf
        for pin in members:
            position = along(pin)
            for side, low, high, shift in moves:
                if side == edge and float(low) <= position <= float(high):
                    position += float(shift)
                    break
            else:
                for side, low, high, new_low, new_high in squeezes:
                    low, high, new_low, new_high = map(float, (low, high, new_low, new_high))
                    if side == edge and low <= position <= high:
                        position = new_low + (position - low) * (new_high - new_low) / (high - low)
                        break
            step = pitch[pin["layer"]]
            position = math.ceil(round(position / step, 6)) * step
            while position < last + spacing - 1e-6:
                position += step
            last = position
            new = dict(pin)
            if edge == "west":
                new["y"] = position
            elif edge == "east":
                new["x"], new["y"] = die[0] - pin["w"] / 2, position
            elif edge == "north":
                new["x"], new["y"] = position, die[1] - pin["h"] / 2
            else:
                new["x"] = position
            limit = die[1] if edge in ("west", "east") else die[0]
            if not pin["h"] / 2 <= (new["y"] if edge in ("west", "east") else new["x"]) <= limit - pin["h"] / 2:
                raise DeriveError(f"pin {pin['name']} falls off the {edge} edge at {position:.3f} um")
            placed.append(new)
    return placed


def main():
    parser = argparse.ArgumentParser(description="Derive pin positions for a new outline, keeping edges and order.")
    parser.add_argument("--source", required=True, help="place_pin file of the product")
    parser.add_argument("--die-from", nargs=2, type=float, required=True, metavar=("W", "H"))
    parser.add_argument("--die-to", nargs=2, type=float, required=True, metavar=("W", "H"))
    parser.add_argument("--move", nargs=4, action="append", default=[], metavar=("EDGE", "LOW", "HIGH", "SHIFT"),
                        help="shift the pins of the west or east EDGE between LOW and HIGH by SHIFT um")
    parser.add_argument("--squeeze", nargs=5, action="append", default=[],
                        metavar=("EDGE", "LOW", "HIGH", "NEW_LOW", "NEW_HIGH"),
                        help="map the pins of the west or east EDGE between LOW and HIGH linearly onto NEW_LOW to NEW_HIGH")
    parser.add_argument("--pitch", nargs=2, action="append", default=[], metavar=("LAYER", "UM"), required=True)
    parser.add_argument("--spacing", type=float, default=0.84, help="least distance between pins along an edge")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    pitch = {layer: float(value) for layer, value in options.pitch}
    try:
        for rule in options.move + options.squeeze:
            if rule[0] not in ("west", "east"):
                raise DeriveError(f"--move and --squeeze take the west or east edge, not {rule[0]}")
        pins = read_pins(options.source, options.die_from)
        missing = {pin["layer"] for pin in pins} - set(pitch)
        if missing:
            raise DeriveError(f"no --pitch for layers {sorted(missing)}")
        placed = derive(pins, options.die_to, options.move, options.squeeze, pitch, options.spacing)
    except (OSError, DeriveError) as error:
        print(f"pin_derive: FAIL {error}", file=sys.stderr)
        return 1

    command = " ".join(shlex.quote(arg) for arg in ["scripts/pin_derive.py"] + sys.argv[1:])
    lines = [
        "# ----------------------------------------------------------------",
        f"# {options.out.rsplit('/', 1)[-1]}",
        f"# Signal pin positions of the {options.die_to[0]:g} by {options.die_to[1]:g} um outline",
        "# ----------------------------------------------------------------",
        "",
        "# Generated by scripts/pin_derive.py from the product's pin positions, with",
        f"#   {command}",
        "# Each pin keeps its edge, its order along it, its layer and its shape.",
        "",
    ]
    for pin in sorted(placed, key=lambda pin: pin["name"]):
        lines.append(f"place_pin -pin_name {{{pin['name']}}} -layer {pin['layer']} -location {{{pin['x']:.3f} "
                     f"{pin['y']:.3f}}} -pin_size {{{pin['w']:.3f} {pin['h']:.3f}}}")
    with open(options.out, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"pin_derive: {len(placed)} pins written to {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
