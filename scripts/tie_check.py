#!/usr/bin/env python3
# ----------------------------------------------------------------
# tie_check.py
# Load count, span and routes of tie nets
# ----------------------------------------------------------------

import argparse
import collections
import re
import sys

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
COMPONENT_KEYWORDS = {"SOURCE", "WEIGHT", "REGION", "HALO", "ROUTEHALO", "PROPERTY", "EEQMASTER", "MASKSHIFT"}
NET_KEYWORDS = {"USE", "SOURCE", "WEIGHT", "PROPERTY", "NONDEFAULTRULE", "ORIGINAL", "PATTERN", "ESTCAP",
                "FIXEDBUMP", "FREQUENCY", "SHIELDNET", "XTALK"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
PIN_KEYWORDS = {"NET", "DIRECTION", "USE", "SPECIAL", "PORT", "LAYER", "POLYGON", "VIA", "PLACED", "FIXED",
                "COVER", "UNPLACED", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "MASK", "SPACING",
                "DESIGNRULEWIDTH", "ANTENNAPINPARTIALMETALAREA", "ANTENNAPINPARTIALMETALSIDEAREA",
                "ANTENNAPINPARTIALCUTAREA", "ANTENNAPINDIFFAREA", "ANTENNAMODEL", "ANTENNAPINGATEAREA",
                "ANTENNAPINMAXAREACAR", "ANTENNAPINMAXSIDEAREACAR", "ANTENNAPINMAXCUTCAR"}


class CheckError(Exception):
    pass


def read_text(path):
    try:
        with open(path, encoding="utf-8", errors="replace") as handle:
            return handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")


# ----------------------------------------------------------------
# LEF
# ----------------------------------------------------------------

def read_lef(paths):
    masters = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([A-Z]+)(?:\s+([A-Z_]+))?", body, re.M)
            if not size or not kind:
                raise CheckError(f"{path}: macro {name} has no SIZE or CLASS")
            origin = re.search(r"^\s*ORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", body, re.M)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                pin_body = pin.group(2)
                direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin_body, re.M)
                gate = re.findall(r"ANTENNAGATEAREA\s+([\d.]+)", pin_body)
                ratio = re.findall(r"ANTENNAMAXAREACAR\s+([\d.]+)", pin_body)
                xs, ys = [], []
                for shape in re.finditer(r"^\s*(RECT|POLYGON)\s+(?:MASK\s+\d+\s+)?([-\d.\s]+);", pin_body, re.M):
                    values = [float(value) for value in shape.group(2).split()]
                    if len(values) < 4 or len(values) % 2:
                        raise CheckError(f"{path}: unparsed shape of {name}/{pin.group(1)}")
                    xs += values[0::2]
                    ys += values[1::2]
                pins[pin.group(1)] = {
                    "direction": direction.group(1) if direction else "INPUT",
                    "gate_area": max(float(value) for value in gate) if gate else 0.0,
                    "ratio": max(float(value) for value in ratio) if ratio else 0.0,
                    "box": (min(xs), min(ys), max(xs), max(ys)) if xs else None,
                }
            masters[name] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1),
                "subclass": kind.group(2) or "",
                "origin": (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0),
                "pins": pins,
            }
    if not masters:
        raise CheckError("no LEF macro was read")
    return masters


def pin_point(component, master, pin):
    """Centre of a pin of a placed component, in um."""
    box = master["pins"][pin]["box"]
    if box is None:
        raise CheckError(f"{component['master']} pin {pin} has no shapes")
    x = (box[0] + box[2]) / 2 + master["origin"][0]
    y = (box[1] + box[3]) / 2 + master["origin"][1]
    w, h = master["width"], master["height"]
    local = {
        "N": (x, y), "S": (w - x, h - y), "FN": (w - x, y), "FS": (x, h - y),
        "W": (h - y, x), "E": (y, w - x), "FW": (y, x), "FE": (h - y, w - x),
    }[component["orient"]]
    return component["x"] + local[0], component["y"] + local[1]


def component_box(component, master):
    w, h = master["width"], master["height"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        w, h = h, w
    return component["x"], component["y"], component["x"] + w, component["y"] + h


# ----------------------------------------------------------------
# DEF
# ----------------------------------------------------------------

def section(text, name, path):
    match = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}\s*$", text, re.S | re.M)
    if not match:
        raise CheckError(f"{path}: no {name} section")
    statements = [entry.strip() for entry in match.group(2).split(";")]
    statements = [entry for entry in statements if entry]
    if len(statements) != int(match.group(1)):
        raise CheckError(f"{path}: {len(statements)} {name} read, {match.group(1)} declared")
    for entry in statements:
        if not entry.startswith("- "):
            raise CheckError(f"{path}: unparsed {name} line: {entry[:80]}")
    return statements


def plus_groups(tokens, start, path, what):
    """The keyword groups after the + signs, from token start on."""
    groups = []
    index = start
    while index < len(tokens):
        if tokens[index] != "+":
            raise CheckError(f"{path}: unparsed {what}: {' '.join(tokens[index:index + 8])}")
        end = index + 1
        while end < len(tokens) and tokens[end] != "+":
            end += 1
        groups.append(tokens[index + 1:end])
        index = end
    return groups


def read_components(statements, scale, path):
    components = {}
    for entry in statements:
        tokens = entry.split()
        if len(tokens) < 3:
            raise CheckError(f"{path}: unparsed component: {entry[:80]}")
        component = {"name": tokens[1], "master": tokens[2], "status": "UNPLACED", "x": 0.0, "y": 0.0,
                     "orient": "N"}
        for group in plus_groups(tokens, 3, path, f"component {tokens[1]}"):
            if group and group[0] in ("PLACED", "FIXED", "COVER"):
                if len(group) != 6 or group[1] != "(" or group[4] != ")" or group[5] not in ORIENTS:
                    raise CheckError(f"{path}: unparsed placement of {tokens[1]}")
                component.update(status=group[0], x=int(group[2]) / scale, y=int(group[3]) / scale,
                                 orient=group[5])
            elif group == ["UNPLACED"]:
                pass
            elif not group or group[0] not in COMPONENT_KEYWORDS:
                raise CheckError(f"{path}: unparsed component {tokens[1]}: + {' '.join(group[:6])}")
        components[tokens[1]] = component
    return components


def read_pins(statements, path):
    pins = {}
    for entry in statements:
        tokens = entry.split()
        pin = {"net": None, "direction": "INPUT"}
        for group in plus_groups(tokens, 2, path, f"pin {tokens[1]}"):
            if not group or group[0] not in PIN_KEYWORDS:
                raise CheckError(f"{path}: unparsed pin {tokens[1]}: + {' '.join(group[:6])}")
            if group[0] == "NET" and len(group) == 2:
                pin["net"] = group[1]
            elif group[0] == "DIRECTION" and len(group) == 2:
                pin["direction"] = group[1]
        pins[tokens[1]] = pin
    return pins


def wire_length(tokens, scale, path, net):
    """Length of the wires of a net's routing, in um."""
    length = 0.0
    previous = None
    index = 0
    expect_layer = True
    while index < len(tokens):
        token = tokens[index]
        if token in WIRING or token == "NEW":
            expect_layer = True
            previous = None
            index += 1
        elif expect_layer:
            expect_layer = False
            index += 1
            while index < len(tokens) and tokens[index] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
                index += 1 if tokens[index] == "TAPER" else 2
        elif token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) not in (2, 3):
                raise CheckError(f"{path}: unparsed route point of net {net}")
            x = previous[0] if values[0] == "*" else int(values[0]) / scale
            y = previous[1] if values[1] == "*" else int(values[1]) / scale
            if previous is not None:
                length += abs(x - previous[0]) + abs(y - previous[1])
            previous = (x, y)
            index = close + 1
        elif token == "RECT":
            if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                raise CheckError(f"{path}: unparsed RECT in net {net}")
            index += 7
        elif token == "VIRTUAL":
            close = tokens.index(")", index)
            values = tokens[index + 2:close]
            previous = (int(values[0]) / scale, int(values[1]) / scale)
            index = close + 1
        elif token == "MASK":
            index += 2
        elif token in ORIENTS:
            index += 1
        elif re.fullmatch(r"[A-Za-z_][\w\[\]$.]*", token):
            index += 1
        else:
            raise CheckError(f"{path}: unparsed route of net {net}: {' '.join(tokens[index:index + 8])}")
    return length


def read_nets(statements, scale, path, wanted):
    """Connections of every net, and for the nets that wanted() picks, the routed length."""
    nets = {}
    for entry in statements:
        tokens = entry.split()
        name = tokens[1]
        connections = []
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            close = tokens.index(")", index)
            part = tokens[index + 1:close]
            if len(part) == 4 and part[2:] == ["+", "SYNTHESIZED"]:
                part = part[:2]
            if len(part) != 2 or part[0] == "*":
                raise CheckError(f"{path}: unparsed connection of net {name}: {' '.join(part)}")
            connections.append((part[0], part[1].replace("\\", "")))
            index = close + 1
        routing = []
        for group in plus_groups(tokens, index, path, f"net {name}"):
            if group and group[0] in WIRING:
                routing += group
            elif not group or group[0] not in NET_KEYWORDS:
                raise CheckError(f"{path}: unparsed net {name}: + {' '.join(group[:6])}")
        net = {"connections": connections, "routed": any(token == "(" for token in routing), "length": None}
        if wanted(connections):
            net["length"] = wire_length(routing, scale, path, name)
        nets[name] = net
    return nets


def read_def(path, ties):
    text = read_text(path)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units or not re.search(r"^\s*DIEAREA\s", text, re.M) or not re.search(r"^\s*END\s+DESIGN\s*$", text, re.M):
        raise CheckError(f"{path}: UNITS, DIEAREA or END DESIGN missing")
    scale = float(units.group(1))
    components = read_components(section(text, "COMPONENTS", path), scale, path)
    pins = read_pins(section(text, "PINS", path), path)
    tie_outputs = {(name, ties[component["master"]]) for name, component in components.items()
                   if component["master"] in ties}
    nets = read_nets(section(text, "NETS", path), scale, path,
                     lambda connections: any(part in tie_outputs for part in connections))
    return components, pins, nets


# ----------------------------------------------------------------
# Column gap
# ----------------------------------------------------------------

def column_gap(components, masters):
    """Box between the west and east macro columns, in um."""
    boxes = [component_box(component, masters[component["master"]]) for component in components.values()
             if masters[component["master"]]["class"] == "BLOCK"]
    if not boxes:
        raise CheckError("no macros in the DEF to take the column gap from")
    lefts = sorted({round(box[0], 3) for box in boxes})
    if len(lefts) != 2:
        raise CheckError(f"macros stand at {len(lefts)} x positions, not in two columns: give --gap")
    west = [box for box in boxes if round(box[0], 3) == lefts[0]]
    east = [box for box in boxes if round(box[0], 3) == lefts[1]]
    x0 = max(box[2] for box in west)
    x1 = min(box[0] for box in east)
    if x1 <= x0:
        raise CheckError("the macro columns overlap: give --gap")
    return x0, min(box[1] for box in boxes), x1, max(box[3] for box in boxes)


# ----------------------------------------------------------------
# Checks
# ----------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Load count, span and routes of the tie nets of a DEF")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the cells and macros")
    parser.add_argument("--tie", nargs=2, action="append", required=True, metavar=("CELL", "PIN"),
                        help="tie cell and its output, once for each kind")
    parser.add_argument("--max-loads", type=int, required=True)
    parser.add_argument("--span-macro", type=float, required=True, help="span limit of nets of SRAM pins, um")
    parser.add_argument("--span-logic", type=float, required=True, help="span limit of other tie nets, um")
    parser.add_argument("--gap", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="column gap in um, else taken from the macro positions")
    parser.add_argument("--antenna-ratio", type=float, required=True,
                        help="cumulative metal to gate area ratio of the routing layers")
    parser.add_argument("--wire-width", type=float, required=True, help="signal wire width in um")
    parser.add_argument("--placed", action="store_true", help="placed DEF: routes are not required")
    parser.add_argument("--report", help="file for the table of every tie net")
    args = parser.parse_args()

    ties = {cell: pin for cell, pin in args.tie}
    try:
        masters = read_lef(args.lef)
        for cell, pin in ties.items():
            if cell not in masters or pin not in masters[cell]["pins"]:
                raise CheckError(f"tie cell {cell}/{pin} is in no LEF")
        components, pins, nets = read_def(args.def_path, ties)
        for component in components.values():
            if component["master"] not in masters:
                raise CheckError(f"{component['name']} has master {component['master']}, which no LEF holds")
        for name, net in nets.items():
            for part in net["connections"]:
                if part[0] not in components and not (part[0] == "PIN" and part[1] in pins):
                    raise CheckError(f"net {name} names {' '.join(part)}, which the DEF lacks")
        gap = tuple(args.gap) if args.gap else column_gap(components, masters)
    except (CheckError, ValueError, IndexError) as error:
        print(f"FAIL tie nets: {error}")
        return 1

    breaches = collections.defaultdict(list)
    driven = {}
    rows = []
    counts = collections.Counter()
    try:
        for name, net in sorted(nets.items()):
            drivers = [(part, components[part[0]]) for part in net["connections"]
                       if part[0] != "PIN" and ties.get(components[part[0]]["master"]) == part[1]]
            if not drivers:
                continue
            if len(drivers) > 1:
                breaches["driver"].append(f"{name} has {len(drivers)} tie drivers")
                continue
            (tie_name, tie_pin), tie = drivers[0]
            driven[tie_name] = name
            kind = tie["master"]
            points = [pin_point(tie, masters[kind], tie_pin)]
            macros, logic, ports, diodes, gate_area = set(), 0, 0, 0, 0.0
            wire_limit = None
            for part in net["connections"]:
                if part == (tie_name, tie_pin):
                    continue
                if part[0] == "PIN":
                    if pins.get(part[1], {}).get("direction") != "OUTPUT":
                        breaches["driver"].append(f"{name} is driven by port {part[1]} besides {tie_name}")
                    ports += 1
                    continue
                component = components[part[0]]
                master = masters[component["master"]]
                if part[1] not in master["pins"]:
                    raise CheckError(f"{part[0]} ({component['master']}) has no pin {part[1]}")
                if master["subclass"] == "ANTENNACELL":
                    diodes += 1
                    continue
                if master["pins"][part[1]]["direction"] != "INPUT":
                    breaches["driver"].append(f"{name} is driven by {part[0]}/{part[1]} besides {tie_name}")
                if component["status"] == "UNPLACED":
                    breaches["placed"].append(f"{part[0]} on {name} is not placed")
                points.append(pin_point(component, master, part[1]))
                pin = master["pins"][part[1]]
                gate_area += pin["gate_area"]
                if pin["gate_area"] > 0:
                    # Wire that one gate alone may carry before the tie's diffusion joins it,
                    # less what the pin's own metal already holds
                    allowed = (args.antenna_ratio - pin["ratio"]) * pin["gate_area"] / args.wire_width
                    wire_limit = allowed if wire_limit is None else min(wire_limit, allowed)
                if master["class"] == "BLOCK":
                    macros.add(part[0])
                else:
                    logic += 1
            loads = len(points) - 1 + ports
            if ports:
                load_type = "port"
            elif macros and logic:
                load_type = "mixed"
                breaches["mixed"].append(f"{name} drives pins of a macro and of logic")
            elif len(macros) > 1:
                load_type = "SRAM"
                breaches["mixed"].append(f"{name} drives pins of {len(macros)} macros")
            else:
                load_type = "SRAM" if macros else "logic"
            xs = [point[0] for point in points]
            ys = [point[1] for point in points]
            span = max(xs) - min(xs) + max(ys) - min(ys)
            limit = args.span_macro if load_type == "SRAM" else args.span_logic
            if loads == 0:
                breaches["loads"].append(f"{tie_name} drives no load")
            if loads > args.max_loads:
                breaches["loads"].append(f"{name} has {loads} loads, over {args.max_loads}")
            if load_type != "port" and span > limit + 1e-6:
                breaches["span"].append(f"{name} ({load_type}) spans {span:.2f} um, over {limit:g}")
            if tie["status"] == "UNPLACED":
                breaches["placed"].append(f"{tie_name} is not placed")
            if not args.placed and not net["routed"]:
                breaches["routed"].append(f"{name} has no route")
            if not args.placed and net["routed"] and wire_limit is not None and net["length"] > wire_limit:
                breaches["antenna"].append(f"{name} routes {net['length']:.2f} um, over the {wire_limit:.2f} um "
                                           "that its weakest gate allows")
            counts[kind, load_type, "nets"] += 1
            counts[kind, load_type, "loads"] += loads
            counts[kind, load_type, "diodes"] += diodes
            rows.append((name, kind, load_type, loads, span, net["length"], gate_area, tie_name, tie["x"], tie["y"],
                         diodes, wire_limit))

        ties_found = 0
        for name, component in sorted(components.items()):
            if component["master"] not in ties:
                continue
            ties_found += 1
            if name not in driven:
                breaches["loads"].append(f"{name} drives no net")
            x0, y0, x1, y1 = component_box(component, masters[component["master"]])
            if x0 < gap[2] and x1 > gap[0] and y0 < gap[3] and y1 > gap[1]:
                breaches["gap"].append(f"{name} at ({x0:.2f}, {y0:.2f}) is in the column gap")
    except CheckError as error:
        print(f"FAIL tie nets: {error}")
        return 1
    if ties_found == 0 or not rows:
        print("FAIL tie nets: no tie cells or no tie nets in the DEF")
        return 1

    # Counts by kind and load
    print(f"INFO {ties_found} tie cells, {len(rows)} tie nets; column gap x {gap[0]:.2f} to {gap[2]:.2f}, "
          f"y {gap[1]:.2f} to {gap[3]:.2f} um")
    print(f"INFO {'kind':14s} {'load':6s} {'nets':>6s} {'loads':>6s} {'diodes':>6s}")
    for key in sorted({key[:2] for key in counts}):
        print(f"INFO {key[0]:14s} {key[1]:6s} {counts[key + ('nets',)]:6d} {counts[key + ('loads',)]:6d} "
              f"{counts[key + ('diodes',)]:6d}")
    widest = max(rows, key=lambda row: row[4])
    fullest = max(rows, key=lambda row: row[3])
    print(f"INFO largest span {widest[4]:.2f} um ({widest[0]}, {widest[2]}), "
          f"largest load count {fullest[3]} ({fullest[0]})")
    if any(row[2] == "port" for row in rows):
        print("INFO spans of tie nets that drive a port are not checked")
    routed = [row for row in rows if row[5] is not None and nets[row[0]]["routed"]]
    if routed:
        longest = max(routed, key=lambda row: row[5])
        print(f"INFO longest route {longest[5]:.2f} um ({longest[0]}, {longest[3]} loads, "
              f"gate area {longest[6]:.4f} um2), {len(routed)} tie nets routed")
        tightest = min((row for row in routed if row[11] is not None), key=lambda row: row[11] - row[5])
        print(f"INFO least antenna margin {tightest[11] - tightest[5]:.2f} um ({tightest[0]}: routed "
              f"{tightest[5]:.2f} um of {tightest[11]:.2f} um)")
    else:
        print("INFO no tie net is routed")

    table = ["net\tkind\tload\tloads\tspan_um\trouted_um\tgate_area_um2\ttie\tx_um\ty_um\tdiodes"]
    for row in rows:
        length = "" if row[5] is None or not nets[row[0]]["routed"] else f"{row[5]:.2f}"
        table.append(f"{row[0]}\t{row[1]}\t{row[2]}\t{row[3]}\t{row[4]:.2f}\t{length}\t{row[6]:.4f}\t{row[7]}"
                     f"\t{row[8]:.2f}\t{row[9]:.2f}\t{row[10]}")
    if args.report:
        with open(args.report, "w", encoding="utf-8") as handle:
            handle.write("\n".join(table) + "\n")
        print(f"INFO table of every tie net in {args.report}")
    else:
        print("\n".join(table))

    # Verdict
    labels = {"loads": "load count", "span": "span", "mixed": "mixed loads", "gap": "column gap",
              "routed": "routes", "antenna": "wire per gate", "driver": "drivers", "placed": "placement"}
    failed = False
    for key, label in labels.items():
        if key in ("routed", "antenna") and args.placed:
            print(f"INFO {label} not checked, placed DEF")
            continue
        found = breaches.get(key, [])
        if found:
            failed = True
            print(f"FAIL tie nets {label}: {len(found)} breaches")
            for line in found[:20]:
                print(f"FAIL   {line}")
            if len(found) > 20:
                print(f"FAIL   and {len(found) - 20} more")
        else:
            print(f"PASS tie nets {label}")
    print(f"{'FAIL' if failed else 'PASS'} tie nets: at most {args.max_loads} loads within {args.span_macro:g} um "
          f"at macros and {args.span_logic:g} um in logic")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
