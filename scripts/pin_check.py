#!/usr/bin/env python3
# ----------------------------------------------------------------
# pin_check.py
# Derivative's abstract held to the product's pins
# ----------------------------------------------------------------
#
# A supply shape that spans the core from bottom to top is a full-height
# strap and must agree exactly. Shorter supply shapes are only listed,
# because they follow the derivative's own macro placement. OBS and the
# antenna figures are not compared.

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from abstract_check import NUMBER, CheckError, read_abstract, statements  # noqa: E402

SUPPLY_USES = ("POWER", "GROUND")


def text(value):
    written = f"{value:.6f}".rstrip("0").rstrip(".")
    return "0" if written == "-0" else written


def rectangle_text(rectangle):
    return " ".join(text(value) for value in rectangle)


def shape_text(shape):
    layer, rectangle = shape
    return f"{layer} {rectangle_text(rectangle)}"


# ----------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------

def read_core(path):
    found = []
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*(?:export\s+)?CORE_AREA\s*[:?]?=\s*(.*?)\s*(?:#.*)?$", line)
            if match:
                found.append(match.group(1))
    if len(found) != 1:
        raise CheckError(f"{path}: CORE_AREA is set {len(found)} times, not once")
    words = found[0].split()
    if len(words) != 4 or not all(re.fullmatch(NUMBER, word) for word in words):
        raise CheckError(f"{path}: cannot read CORE_AREA = {found[0]}")
    bottom, top = float(words[1]), float(words[3])
    if top <= bottom:
        raise CheckError(f"{path}: CORE_AREA has no height")
    return bottom, top


def read_symmetry(path):
    """SYMMETRY of each macro as a set of words, None where the macro has none."""
    symmetry = {}
    macro = None
    for _, words in statements(path):
        if words[0] == "MACRO" and len(words) == 2:
            macro = words[1]
            symmetry[macro] = None
        elif words[0] == "SYMMETRY" and macro is not None:
            symmetry[macro] = frozenset(words[1:-1])
    return symmetry


def read_macro(path):
    macros = read_abstract(path)
    if len(macros) != 1:
        raise CheckError(f"{path}: {len(macros)} macros ({' '.join(macros) or 'none'}), not one")
    macro = next(iter(macros.values()))
    macro["symmetry"] = read_symmetry(path)[macro["name"]]
    return macro


# ----------------------------------------------------------------
# Footprint
# ----------------------------------------------------------------

def footprint(macro):
    symmetry = macro["symmetry"]
    foreign = macro["foreign"]
    return [
        ("macro", macro["name"]),
        ("size", None if macro["size"] is None else f"{text(macro['size'][0])} by {text(macro['size'][1])}"),
        ("origin", " ".join(text(value) for value in macro["origin"])),
        ("class", macro.get("class")),
        ("symmetry", "none" if symmetry is None else " ".join(sorted(symmetry))),
        ("foreign", None if foreign is None else f"{foreign[0]} {text(foreign[1])} {text(foreign[2])}"),
    ]


def compare_footprint(product, derivative):
    lines = []
    for (item, want), (_, have) in zip(footprint(product), footprint(derivative)):
        if want is None and item in ("size", "class"):
            lines.append(("FAIL", f"{item:10s} the product's abstract has none"))
        elif have == want:
            lines.append(("PASS", f"{item:10s} {want if want is not None else 'none'}"))
        else:
            lines.append(("FAIL", f"{item:10s} product {want}, derivative {have}"))
    return lines


# ----------------------------------------------------------------
# Signal pins
# ----------------------------------------------------------------

def ports(pin):
    return sorted(tuple(sorted(port)) for port in pin["ports"])


def pin_difference(want, have):
    differences = []
    for item in ("direction", "use", "shape"):
        if want.get(item) != have.get(item):
            differences.append(f"{item} {want.get(item)}, derivative {have.get(item)}")
    want_ports, have_ports = ports(want), ports(have)
    if len(want_ports) != len(have_ports):
        differences.append(f"{len(want_ports)} ports, derivative {len(have_ports)}")
    elif want_ports != have_ports:
        for number, (want_port, have_port) in enumerate(zip(want_ports, have_ports), start=1):
            if want_port != have_port:
                differences.append(f"port {number} {', '.join(shape_text(shape) for shape in want_port)}, "
                                   f"derivative {', '.join(shape_text(shape) for shape in have_port)}")
    return differences


def compare_signals(product, derivative):
    lines = []
    want = {name: pin for name, pin in product["pins"].items() if pin["use"] not in SUPPLY_USES}
    have = {name: pin for name, pin in derivative["pins"].items() if pin["use"] not in SUPPLY_USES}
    if not want:
        lines.append(("FAIL", "pins       the product's abstract has no signal pin"))
    if not have:
        lines.append(("FAIL", "pins       the derivative's abstract has no signal pin"))

    for name in sorted(set(want) | set(have)):
        if name not in have:
            lines.append(("FAIL", f"pin        {name}  missing from the derivative"))
            continue
        if name not in want:
            lines.append(("FAIL", f"pin        {name}  in the derivative only"))
            continue
        shapes = [shape for port in ports(want[name]) for shape in port]
        if not shapes:
            lines.append(("FAIL", f"pin        {name}  no shape in the product"))
            continue
        differences = pin_difference(want[name], have[name])
        if differences:
            lines.append(("FAIL", f"pin        {name}  {'; '.join(differences)}"))
        else:
            where = shape_text(shapes[0]) if len(shapes) == 1 else f"{len(shapes)} shapes"
            lines.append(("PASS", f"pin        {name}  {want[name].get('direction')} {want[name]['use']}  {where}"))
    return lines, len(want)


# ----------------------------------------------------------------
# Supply pins and straps
# ----------------------------------------------------------------

def supply_shapes(macro, core):
    """Full-height straps and the other supply shapes, each as (net, layer, rectangle)."""
    full, short = set(), set()
    for name, pin in macro["pins"].items():
        if pin["use"] not in SUPPLY_USES:
            continue
        for port in pin["ports"]:
            for layer, rectangle in port:
                spans = rectangle[1] <= core[0] and rectangle[3] >= core[1]
                (full if spans else short).add((name, layer, rectangle))
    return full, short


def strap_text(strap):
    name, layer, rectangle = strap
    return f"{name:4s} {layer:10s} {rectangle_text(rectangle)}"


def strap_key(strap):
    name, layer, rectangle = strap
    return name, layer, rectangle[0], rectangle[1]


def compare_supplies(product, derivative, core):
    lines = []
    want = {name: pin for name, pin in product["pins"].items() if pin["use"] in SUPPLY_USES}
    have = {name: pin for name, pin in derivative["pins"].items() if pin["use"] in SUPPLY_USES}
    for name in sorted(set(want) | set(have)):
        if name not in have:
            lines.append(("FAIL", f"supply     {name}  missing from the derivative"))
        elif name not in want:
            lines.append(("FAIL", f"supply     {name}  in the derivative only"))
        elif (want[name].get("direction"), want[name]["use"]) != (have[name].get("direction"), have[name]["use"]):
            lines.append(("FAIL", f"supply     {name}  {want[name].get('direction')} {want[name]['use']}, "
                                  f"derivative {have[name].get('direction')} {have[name]['use']}"))
        else:
            lines.append(("PASS", f"supply     {name}  {want[name].get('direction')} {want[name]['use']}"))

    want_full, want_short = supply_shapes(product, core)
    have_full, have_short = supply_shapes(derivative, core)
    if not want_full:
        lines.append(("FAIL", "strap      the product's abstract has no full-height strap"))
    if not have_full:
        lines.append(("FAIL", "strap      the derivative's abstract has no full-height strap"))
    for strap in sorted(want_full | have_full, key=strap_key):
        if strap not in have_full:
            lines.append(("FAIL", f"strap      {strap_text(strap)}  missing or moved in the derivative"))
        elif strap not in want_full:
            lines.append(("FAIL", f"strap      {strap_text(strap)}  in the derivative only"))
        else:
            lines.append(("PASS", f"strap      {strap_text(strap)}"))

    for strap in sorted(want_short | have_short, key=strap_key):
        where = "both" if strap in want_short and strap in have_short else \
            "product only" if strap in want_short else "derivative only"
        lines.append(("NOTE", f"short      {strap_text(strap)}  {where}"))
    counts = (len(want_full), len(want_short & have_short), len(want_short ^ have_short))
    return lines, counts


def main():
    parser = argparse.ArgumentParser(description="Hold a derivative's LEF abstract to the product's pins.")
    parser.add_argument("--product", required=True, help="LEF abstract of the product")
    parser.add_argument("--derivative", required=True, help="LEF abstract of the derivative")
    parser.add_argument("--config", required=True, help="product's layout settings with CORE_AREA")
    options = parser.parse_args()

    try:
        core = read_core(options.config)
        product = read_macro(options.product)
        derivative = read_macro(options.derivative)
    except (OSError, CheckError) as error:
        print(f"pin_check: FAIL, cannot run: {error}")
        return 2

    lines = compare_footprint(product, derivative)
    signal_lines, signals = compare_signals(product, derivative)
    supply_lines, (straps, shared, moved) = compare_supplies(product, derivative, core)
    lines += signal_lines + supply_lines

    print(f"Product     {options.product}")
    print(f"Derivative  {options.derivative}")
    print(f"Core        {text(core[0])} to {text(core[1])} um high (CORE_AREA of {options.config}), "
          "spanned by every full-height strap")
    print("Not compared: OBS, antenna figures")
    for status, line in lines:
        print(f"{status}  {line}")

    failed = sum(status == "FAIL" for status, _ in lines)
    passed = sum(status == "PASS" for status, _ in lines)
    summary = (f"{signals} signal pins, {straps} full-height straps of the product; "
               f"short supply shapes: {shared} in both, {moved} in one only (listed, not failed)")
    if failed:
        print(f"pin_check: FAIL, {failed} of {failed + passed} checks failed; {summary}")
        return 1
    print(f"pin_check: PASS, {passed} checks; {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
