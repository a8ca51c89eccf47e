#!/usr/bin/env python3
# ----------------------------------------------------------------
# abstract_check.py
# LEF abstract against the frozen outline and pins
# ----------------------------------------------------------------
#
# A line of either file that cannot be read fails the check, as does any
# difference.

import argparse
import re
import sys

# Rectangles agree to 1 nm (um): the abstract is written in units of
# 1 nm, and pin_freeze.py wrote each centre to 1 nm, half a nm off for a
# shape of odd size
TOLERANCE = 0.001
NUMBER = r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"
PLACE_PIN = re.compile(rf"^place_pin -pin_name \{{(\S+)\}} -layer (\w+) -location \{{({NUMBER}) ({NUMBER})\}} "
                       rf"-pin_size \{{({NUMBER}) ({NUMBER})\}}$")
SIGNAL_USES = ("SIGNAL", "CLOCK")


class CheckError(Exception):
    pass


# ----------------------------------------------------------------
# Frozen outline and pins
# ----------------------------------------------------------------

def read_die(path):
    found = []
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*(?:export\s+)?DIE_AREA\s*[:?]?=\s*(.*?)\s*(?:#.*)?$", line)
            if match:
                found.append(match.group(1))
    if len(found) != 1:
        raise CheckError(f"{path}: DIE_AREA is set {len(found)} times, not once")
    words = found[0].split()
    if len(words) != 4 or not all(re.fullmatch(NUMBER, word) for word in words):
        raise CheckError(f"{path}: cannot read DIE_AREA = {found[0]}")
    x1, y1, x2, y2 = (float(word) for word in words)
    if x1 != 0 or y1 != 0:
        raise CheckError(f"{path}: the die starts at {x1:g} {y1:g}, and this check reads pins from the origin")
    return x2 - x1, y2 - y1


def read_frozen_pins(path):
    pins = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            match = PLACE_PIN.match(stripped)
            if not match:
                raise CheckError(f"{path}:{number}: cannot read {stripped!r}")
            name, layer = match.group(1), match.group(2)
            x, y, width, height = (float(value) for value in match.groups()[2:])
            if name in pins:
                raise CheckError(f"{path}:{number}: pin {name} is placed twice")
            pins[name] = (layer, (x - width / 2, y - height / 2, x + width / 2, y + height / 2))
    if not pins:
        raise CheckError(f"{path}: no place_pin found")
    return pins


# ----------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------

def statements(path):
    """Lines of the LEF as (line number, words), comments and blank lines left out."""
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            text = line.split("#", 1)[0].strip()
            if text:
                yield number, text.split()


def statement(words, length=None):
    """True for a statement closed by ';' with the given number of words before it."""
    return words[-1] == ";" and (length is None or len(words) == length + 1)


def numbers(words, path, number):
    try:
        return [float(word) for word in words]
    except ValueError:
        raise CheckError(f"{path}:{number}: cannot read {' '.join(words)!r}")


def read_abstract(path):
    macros = {}
    macro = pin = None
    state = "library"
    layer = None
    for number, words in statements(path):
        keyword = words[0]
        where = f"{path}:{number}"
        line = " ".join(words)

        if state == "library":
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and statement(words, 2):
                continue
            if words == ["UNITS"]:
                state = "units"
                continue
            if keyword == "MACRO" and len(words) == 2:
                if words[1] in macros:
                    raise CheckError(f"{where}: macro {words[1]} given twice")
                macro = {"name": words[1], "size": None, "origin": (0.0, 0.0), "foreign": None, "pins": {}}
                macros[words[1]] = macro
                state = "macro"
                continue
            if words == ["END", "LIBRARY"]:
                state = "done"
                continue
        elif state == "units":
            if keyword == "DATABASE" and statement(words, 3) and words[1] == "MICRONS":
                continue
            if words == ["END", "UNITS"]:
                state = "library"
                continue
        elif state == "macro":
            if keyword == "CLASS" and statement(words, 2):
                macro["class"] = words[1]
                continue
            if keyword == "FOREIGN" and statement(words, 4):
                macro["foreign"] = (words[1], *numbers(words[2:4], path, number))
                continue
            if keyword == "ORIGIN" and statement(words, 3):
                macro["origin"] = tuple(numbers(words[1:3], path, number))
                continue
            if keyword == "SIZE" and statement(words, 4) and words[2] == "BY":
                macro["size"] = tuple(numbers([words[1], words[3]], path, number))
                continue
            if keyword == "SYMMETRY" and statement(words):
                continue
            if keyword == "PIN" and len(words) == 2:
                if words[1] in macro["pins"]:
                    raise CheckError(f"{where}: pin {words[1]} given twice")
                pin = {"name": words[1], "use": "SIGNAL", "ports": []}
                macro["pins"][words[1]] = pin
                state = "pin"
                continue
            if words == ["OBS"]:
                state = "obstruction"
                continue
            if words == ["END", macro["name"]]:
                state = "library"
                continue
        elif state == "pin":
            if keyword in ("DIRECTION", "USE", "SHAPE") and statement(words, 2):
                pin[keyword.lower()] = words[1]
                continue
            if keyword == "ANTENNAMODEL" and statement(words, 2):
                continue
            if keyword.startswith("ANTENNA") and statement(words) and len(words) in (3, 5):
                numbers(words[1:2], path, number)
                if len(words) == 5 and words[2] != "LAYER":
                    raise CheckError(f"{where}: cannot read {line!r}")
                continue
            if words == ["PORT"]:
                pin["ports"].append([])
                layer = None
                state = "port"
                continue
            if words == ["END", pin["name"]]:
                state = "macro"
                continue
        elif state in ("port", "obstruction"):
            if keyword == "LAYER" and statement(words, 2):
                layer = words[1]
                continue
            if keyword == "RECT" and statement(words, 5):
                if layer is None:
                    raise CheckError(f"{where}: a rectangle before any layer")
                if state == "port":
                    pin["ports"][-1].append((layer, tuple(numbers(words[1:5], path, number))))
                continue
            if words == ["END"]:
                state = "pin" if state == "port" else "macro"
                continue
        raise CheckError(f"{where}: cannot read {line!r} ({state})")
    if state != "done":
        raise CheckError(f"{path}: ends without END LIBRARY")
    return macros


# ----------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------

def compare(macro, die, frozen, supplies):
    differences = []
    largest = 0.0

    if macro.get("class") != "BLOCK":
        differences.append(f"class {macro.get('class')}, not BLOCK")
    if macro["size"] is None:
        differences.append("no SIZE")
    elif any(round(abs(have - want), 6) > TOLERANCE for have, want in zip(macro["size"], die)):
        differences.append(f"size {macro['size'][0]:g} by {macro['size'][1]:g}, die {die[0]:g} by {die[1]:g}")
    if any(abs(value) > TOLERANCE for value in macro["origin"]):
        differences.append(f"origin {macro['origin'][0]:g} {macro['origin'][1]:g}, not 0 0")
    if macro["foreign"] is not None and any(abs(value) > TOLERANCE for value in macro["foreign"][1:]):
        differences.append(f"foreign at {macro['foreign'][1]:g} {macro['foreign'][2]:g}, not 0 0")

    signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] in SIGNAL_USES}
    for name in sorted(set(frozen) - set(signals)):
        differences.append(f"pin {name}: placed by the pin file, not a signal pin of the abstract")
    for name in sorted(set(signals) - set(frozen)):
        differences.append(f"pin {name}: signal pin of the abstract, not placed by the pin file")
    for name in sorted(set(frozen) & set(signals)):
        shapes = [shape for port in signals[name]["ports"] for shape in port]
        if len(shapes) != 1:
            differences.append(f"pin {name}: {len(shapes)} shapes, not one")
            continue
        layer, rectangle = shapes[0]
        want_layer, want_rectangle = frozen[name]
        if layer != want_layer:
            differences.append(f"pin {name}: layer {layer}, frozen {want_layer}")
        offset = round(max(abs(have - want) for have, want in zip(rectangle, want_rectangle)), 6)
        largest = max(largest, offset)
        if offset > TOLERANCE:
            differences.append(f"pin {name}: rectangle {' '.join(f'{value:g}' for value in rectangle)}, frozen "
                               f"{' '.join(f'{value:.4f}' for value in want_rectangle)}")

    for name, use in supplies:
        pin = macro["pins"].get(name)
        if pin is None:
            differences.append(f"supply pin {name}: missing")
        elif pin["use"] != use:
            differences.append(f"supply pin {name}: use {pin['use']}, not {use}")
        elif not any(port for port in pin["ports"]):
            differences.append(f"supply pin {name}: no shape")
    others = sorted(name for name, pin in macro["pins"].items()
                    if pin["use"] not in SIGNAL_USES and name not in dict(supplies))
    for name in others:
        differences.append(f"pin {name}: use {macro['pins'][name]['use']}, neither signal nor a named supply")
    return differences, len(signals), largest


# ----------------------------------------------------------------
# Layout
# ----------------------------------------------------------------

def read_def_pins(path):
    text = open(path).read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, flags=re.M)
    die = re.search(rf"^\s*DIEAREA\s+\(\s*({NUMBER})\s+({NUMBER})\s*\)\s*\(\s*({NUMBER})\s+({NUMBER})\s*\)", text,
                    flags=re.M)
    pins = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, flags=re.S | re.M)
    if not units or not die or not pins:
        raise CheckError(f"{path}: no UNITS, DIEAREA or PINS")
    scale = float(units.group(1))
    x1, y1, x2, y2 = (float(value) / scale for value in die.groups())
    found = {}
    for entry in pins.group(2).split(";"):
        if not entry.strip():
            continue
        name = re.match(r"\s*-\s+(\S+)", entry)
        use = re.search(r"\+\s+USE\s+(\w+)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(rf"\+\s+(?:PLACED|FIXED)\s+\(\s*({NUMBER})\s+({NUMBER})\s*\)", entry)
        if not name:
            raise CheckError(f"{path}: cannot read pin {entry.strip()[:60]!r}")
        if use and use.group(1) not in SIGNAL_USES:
            continue
        if not layer or not place:
            raise CheckError(f"{path}: pin {name.group(1)} has no layer or placement")
        found[name.group(1)] = (layer.group(1), float(place.group(1)) / scale, float(place.group(2)) / scale)
    if len(found) == 0 or int(pins.group(1)) < len(found):
        raise CheckError(f"{path}: PINS declares {pins.group(1)}, read {len(found)} signal pins")
    return (x2 - x1, y2 - y1), found


def compare_layout(macro, size, pins):
    differences = []
    if macro["size"] is None or any(round(abs(have - want), 6) > TOLERANCE for have, want in zip(macro["size"], size)):
        differences.append(f"layout die {size[0]:g} by {size[1]:g}, abstract {macro['size']}")
    signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] in SIGNAL_USES}
    for name in sorted(set(pins) ^ set(signals)):
        differences.append(f"pin {name}: in {'the layout' if name in pins else 'the abstract'} only")
    for name in sorted(set(pins) & set(signals)):
        shapes = [shape for port in signals[name]["ports"] for shape in port]
        if len(shapes) != 1:
            continue
        layer, (x1, y1, x2, y2) = shapes[0]
        want_layer, x, y = pins[name]
        if layer != want_layer or max(abs((x1 + x2) / 2 - x), abs((y1 + y2) / 2 - y)) > TOLERANCE:
            differences.append(f"pin {name}: abstract {layer} at {(x1 + x2) / 2:g} {(y1 + y2) / 2:g}, "
                               f"layout {want_layer} at {x:g} {y:g}")
    return differences


def main():
    parser = argparse.ArgumentParser(description="Hold a LEF abstract to the frozen outline and pins.")
    parser.add_argument("--lef", required=True, help="LEF abstract of the block")
    parser.add_argument("--top", required=True, help="name of the block")
    parser.add_argument("--config", required=True, help="layout settings with DIE_AREA")
    parser.add_argument("--pins", required=True, help="place_pin commands of the frozen signal pins")
    parser.add_argument("--power", nargs="+", default=[], help="power pins that the abstract must have")
    parser.add_argument("--ground", nargs="+", default=[], help="ground pins that the abstract must have")
    parser.add_argument("--def", dest="def_file", help="final DEF whose die and signal pins the abstract must match")
    parser.add_argument("--slot", nargs=2, type=float, metavar=("W", "H"), help="slot that the outline must fill")
    options = parser.parse_args()

    supplies = [(name, "POWER") for name in options.power] + [(name, "GROUND") for name in options.ground]
    try:
        die = read_die(options.config)
        frozen = read_frozen_pins(options.pins)
        macros = read_abstract(options.lef)
        if list(macros) != [options.top]:
            raise CheckError(f"{options.lef}: macros {' '.join(macros) or 'none'}, not {options.top} alone")
        differences, count, largest = compare(macros[options.top], die, frozen, supplies)
        if options.def_file:
            size, pins = read_def_pins(options.def_file)
            differences += compare_layout(macros[options.top], size, pins)
        if options.slot and any(round(abs(have - want), 6) > TOLERANCE for have, want in zip(die, options.slot)):
            differences.append(f"outline {die[0]:g} by {die[1]:g}, slot {options.slot[0]:g} by {options.slot[1]:g}")
    except (OSError, CheckError) as error:
        print(f"abstract_check: FAIL {error}")
        return 2

    print(f"Abstract {options.lef}")
    print(f"Outline of {options.config}: {die[0]:g} by {die[1]:g} um at the origin")
    print(f"Signal pins of {options.pins}: {len(frozen)}, in the abstract: {count}")
    print(f"Largest offset of a signal pin's rectangle: {largest * 1000:.1f} nm (tolerance {TOLERANCE * 1000:g} nm)")
    print(f"Supply pins: {' '.join(f'{name} ({use.lower()})' for name, use in supplies) or 'none named'}")
    if options.def_file:
        print(f"Layout {options.def_file}: die and {len(pins)} signal pins compared")
    if options.slot:
        print(f"Slot: {options.slot[0]:g} by {options.slot[1]:g} um")
    for text in differences:
        print(f"  differs {text}")
    print(f"abstract_check: {'PASS' if not differences else f'FAIL, {len(differences)} differences'}")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
