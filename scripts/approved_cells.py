#!/usr/bin/env python3
# ----------------------------------------------------------------
# approved_cells.py
# Approved cell list derived from the kit Liberty
# ----------------------------------------------------------------

import argparse
import os
import re
import sys

# ----------------------------------------------------------------
# Liberty reader
# ----------------------------------------------------------------

TOKEN = re.compile(r'"(?:\\.|[^"\\])*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def strip(word):
    return word[1:-1] if word.startswith('"') and word.endswith('"') else word


def read_liberty(path):
    with open(path, encoding="utf-8", errors="replace") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    position = 0
    count = len(tokens)
    while position < count:
        word = tokens[position]
        if word == "}":
            stack.pop()
            if not stack:
                raise ValueError(f"{path}: unbalanced braces")
            position += 1
            continue
        if word == ";":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < count else ""
        if following == ":":
            end = position + 2
            value = []
            while end < count and tokens[end] not in (";", "}"):
                value.append(strip(tokens[end]))
                end += 1
            stack[-1].attributes[word] = " ".join(value)
            position = end
            continue
        if following == "(":
            end = position + 2
            args = []
            while end < count and tokens[end] != ")":
                if tokens[end] != ",":
                    args.append(strip(tokens[end]))
                end += 1
            if end >= count:
                raise ValueError(f"{path}: unterminated '(' after {word}")
            end += 1
            if end < count and tokens[end] == "{":
                group = Group(word, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = end + 1
            else:
                stack[-1].attributes.setdefault(word, args)
                position = end
            continue
        raise ValueError(f"{path}: cannot parse near token {position}: {word!r}")
    if len(stack) != 1:
        raise ValueError(f"{path}: unbalanced braces at end of file")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise ValueError(f"{path}: expected one library group, found {len(libraries)}")
    return libraries[0]


# ----------------------------------------------------------------
# Cell classification
# ----------------------------------------------------------------

def drive_of(name):
    match = re.search(r"_(\d+)$", name)
    return int(match.group(1)) if match else None


def intrinsic_delay(pin):
    worst = None
    for timing in pin.children("timing"):
        for table in timing.children("cell_rise") + timing.children("cell_fall"):
            values = table.attributes.get("values")
            if not values:
                continue
            first_row = values[0] if isinstance(values, list) else values
            number = float(first_row.split(",")[0])
            worst = number if worst is None else max(worst, number)
    return worst


def describe(cell):
    pins = cell.children("pin")
    for bus in cell.children("bus"):
        pins += bus.children("pin")
    inputs = [pin for pin in pins if pin.attributes.get("direction") == "input"]
    outputs = [pin for pin in pins if pin.attributes.get("direction") in ("output", "inout")]
    sequential = cell.children("ff") + cell.children("latch") + cell.children("statetable")
    attributes = cell.attributes
    info = {
        "name": cell.args[0],
        "inputs": len(inputs),
        "outputs": len(outputs),
        "drive": drive_of(cell.args[0]),
        "sequential": bool(sequential),
        "kind": "logic",
        "delay": None,
        "family": attributes.get("cell_footprint") or re.sub(r"_\d+$", "", cell.args[0]),
    }
    if attributes.get("is_filler_cell") == "true" or attributes.get("is_decap_cell") == "true":
        info["kind"] = "physical"
    elif not outputs:
        info["kind"] = "physical"
    elif not inputs and all(pin.attributes.get("function") in ("0", "1") for pin in outputs):
        info["kind"] = "physical"
    elif sequential:
        info["kind"] = "sequential"
        both = any("clear" in group.attributes and "preset" in group.attributes
                   for group in cell.children("ff") + cell.children("latch"))
        info["set_and_reset"] = both
    elif len(inputs) == 1 and len(outputs) == 1 and "three_state" not in outputs[0].attributes:
        source = inputs[0].args[0]
        function = outputs[0].attributes.get("function", "").replace(" ", "")
        if function in (source, f"({source})"):
            info["kind"] = "buffer"
            info["delay"] = intrinsic_delay(outputs[0])
        elif function in (f"!{source}", f"!({source})", f"{source}'", f"({source})'"):
            info["kind"] = "inverter"
    return info


def classify(cells):
    # Non-inverting single-input cells outside the family of the fastest one are delay cells.
    buffers = [cell for cell in cells if cell["kind"] == "buffer" and cell["delay"] is not None]
    if not buffers:
        raise ValueError("no buffer with timing found in the Liberty")
    fastest = min(buffers, key=lambda cell: cell["delay"])
    delays = [cell for cell in buffers if cell["family"] != fastest["family"]]
    for cell in delays:
        cell["kind"] = "delay"
    shortest = min(delays, key=lambda cell: cell["delay"])["name"] if delays else None

    verdicts = {}
    rules = {}
    for cell in cells:
        name = cell["name"]
        kind = cell["kind"]
        drive = cell["drive"]
        reason = None
        rule = None
        if kind == "physical":
            reason = None
        elif kind == "delay":
            if name != shortest:
                reason = "delay cell other than the shortest"
                rule = "delay cells other than the shortest"
        elif kind in ("buffer", "inverter"):
            if drive is not None and drive > 8:
                reason = f"{kind} of drive {drive}"
                rule = "buffers and inverters of drive above 8"
        else:
            if kind == "logic" and cell["inputs"] > 4:
                reason = f"combinational cell with {cell['inputs']} inputs"
                rule = "combinational cells with more than 4 inputs"
            elif kind == "sequential" and cell.get("set_and_reset"):
                reason = "flop with asynchronous set and reset"
                rule = "flops with asynchronous set and reset"
            elif drive is not None and drive > 4:
                reason = f"logic cell of drive {drive}"
                rule = "logic cells of drive above 4"
        verdicts[name] = (kind, reason)
        if rule:
            rules.setdefault(rule, []).append(name)
    return verdicts, shortest, rules


# ----------------------------------------------------------------
# Main
# ----------------------------------------------------------------

def main():
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_stdcell")
    parser = argparse.ArgumentParser(description="Derive the approved standard-cell list from the kit Liberty.")
    parser.add_argument("--liberty", nargs="+",
                        default=[os.path.join(kit, "lib", name) for name in (
                            "sg13g2_stdcell_slow_1p08V_125C.lib",
                            "sg13g2_stdcell_typ_1p20V_25C.lib",
                            "sg13g2_stdcell_fast_1p32V_m40C.lib")],
                        help="Liberty files of one library; the first is classified, the others must hold the same cells")
    parser.add_argument("--out", required=True, help="output folder")
    options = parser.parse_args()

    try:
        libraries = [read_liberty(path) for path in options.liberty]
    except (OSError, ValueError) as error:
        print(f"approved_cells: {error}", file=sys.stderr)
        return 2

    reference = libraries[0]
    cells = [describe(cell) for cell in reference.children("cell")]
    if not cells:
        print(f"approved_cells: no cells in {options.liberty[0]}", file=sys.stderr)
        return 2
    names = {cell["name"] for cell in cells}
    for path, library in zip(options.liberty[1:], libraries[1:]):
        others = {cell.args[0] for cell in library.children("cell")}
        if others != names:
            print(f"approved_cells: {path} differs in cells: {sorted(names ^ others)}", file=sys.stderr)
            return 2

    verdicts, shortest, rules = classify(cells)
    approved = sorted(name for name, (kind, reason) in verdicts.items() if reason is None)
    removed = sorted(name for name, (kind, reason) in verdicts.items() if reason is not None)

    os.makedirs(options.out, exist_ok=True)
    source = ", ".join(os.path.basename(path) for path in options.liberty)
    header = f"# generated by scripts/approved_cells.py from {source}\n"
    with open(os.path.join(options.out, "approved_cells.txt"), "w") as handle:
        handle.write(header)
        handle.writelines(f"{name}\n" for name in approved)
    with open(os.path.join(options.out, "dont_use.txt"), "w") as handle:
        handle.write(header)
        handle.writelines(f"{name}\n" for name in removed)
    with open(os.path.join(options.out, "removed_cells.txt"), "w") as handle:
        handle.write(header)
        handle.writelines(f"{rule}: {' '.join(sorted(names))}\n" for rule, names in sorted(rules.items()))
    with open(os.path.join(options.out, "library_cells.txt"), "w") as handle:
        handle.write(header)
        handle.writelines(f"{name}\n" for name in sorted(names))
    with open(os.path.join(options.out, "cell_review.tsv"), "w") as handle:
        handle.write("cell\tkind\tinputs\tdrive\tverdict\n")
        for cell in sorted(cells, key=lambda item: item["name"]):
            kind, reason = verdicts[cell["name"]]
            drive = "" if cell["drive"] is None else cell["drive"]
            handle.write(f"{cell['name']}\t{kind}\t{cell['inputs']}\t{drive}\t{reason or 'approved'}\n")

    print(f"approved_cells: {len(approved)} approved, {len(removed)} removed of {len(cells)}; "
          f"delay cell kept: {shortest}")
    for name in removed:
        print(f"  removed {name}: {verdicts[name][1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
