#!/usr/bin/env python3
# ----------------------------------------------------------------
# check_floorplan.py
# Placed design against floorplan and scan targets
# ----------------------------------------------------------------

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_audit  # noqa: E402

UTILIZATION_SPAN = 2.0      # percent either way of the target utilization
BACK_TO_BACK = (30.0, 50.0) # um between rows that stand back to back
CHAINS = {"clk": 7, "reg_clk": 1}
LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
SIDES = [
    (r"^cell_", "west"),
    (r"^loop_", "east"),
    (r"^clk$", "east"),
    (r"^(reg_|scan_|rst_n$)", "north"),
]


class CheckError(Exception):
    pass


# ----------------------------------------------------------------
# Readers
# ----------------------------------------------------------------

def read_lef(paths):
    masters = {}
    layers = []
    for path in paths:
        text = cell_audit.read_text(path)
        for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, flags=re.S | re.M):
            if re.search(r"^\s*TYPE\s+ROUTING\s*;", match.group(2), flags=re.M):
                layers.append(match.group(1))
        for match in re.finditer(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, flags=re.S | re.M):
            body = match.group(2)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, flags=re.M)
            kind = re.search(r"^\s*CLASS\s+(\w+)", body, flags=re.M)
            if not size or not kind:
                raise CheckError(f"{path}: macro {match.group(1)} has no SIZE or CLASS")
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", body, flags=re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else "INPUT",
                                      use.group(1) if use else "SIGNAL")
            masters[match.group(1)] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1),
                "pins": pins,
            }
    if not masters or not layers:
        raise CheckError("the LEF files hold no macros or no routing layers")
    return masters, layers


def read_config(paths):
    # Later files set over earlier ones, as make reads them
    settings = {}
    for path in paths:
        text = cell_audit.read_text(path).replace("\\\n", " ")
        for line in text.splitlines():
            match = re.match(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)$", line)
            if match:
                settings[match.group(1)] = match.group(2).split("#")[0].strip()
    for name in ("DIE_AREA", "CORE_AREA", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "MACRO_PLACE_HALO"):
        if name not in settings:
            raise CheckError(f"{' '.join(paths)}: {name} is not set")
    return settings


def section(text, name):
    match = re.search(r"^\s*" + name + r"\s+(\d+)\s*;(.*?)^\s*END\s+" + name, text, flags=re.S | re.M)
    if not match:
        raise CheckError(f"the DEF has no {name} section")
    entries = [entry.strip() for entry in match.group(2).split(";") if entry.strip()]
    return int(match.group(1)), entries


def read_def(path):
    text = cell_audit.read_text(path)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, flags=re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, flags=re.M)
    if not units or not die:
        raise CheckError(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design = {"die": [int(value) / scale for value in die.groups()], "components": {}, "pins": {},
              "blockages": [], "nets": {}, "wire_layers": set()}

    count, entries = section(text, "COMPONENTS")
    for entry in entries:
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)$", entry, flags=re.S)
        if not match:
            raise CheckError(f"{path}: unparsed component {entry[:60]}")
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", match.group(3))
        design["components"][match.group(1)] = {
            "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }
    if len(design["components"]) != count:
        raise CheckError(f"{path}: COMPONENTS declares {count}, found {len(design['components'])}")

    count, entries = section(text, "PINS")
    for entry in entries:
        name = re.match(r"-\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        use = re.search(r"\+\s+USE\s+(\w+)", entry)
        if not name:
            raise CheckError(f"{path}: unparsed pin {entry[:60]}")
        design["pins"][name.group(1)] = {
            "x": int(place.group(1)) / scale if place else None,
            "y": int(place.group(2)) / scale if place else None,
            "layer": layer.group(1) if layer else None,
            "use": use.group(1) if use else "SIGNAL",
        }

    blockages = re.search(r"^\s*BLOCKAGES\s+\d+\s*;(.*?)^\s*END\s+BLOCKAGES", text, flags=re.S | re.M)
    if blockages:
        for entry in blockages.group(1).split(";"):
            if "PLACEMENT" not in entry:
                continue
            for rect in re.finditer(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
                design["blockages"].append([int(value) / scale for value in rect.groups()])

    count, entries = section(text, "NETS")
    for entry in entries:
        name = re.match(r"-\s+(\S+)", entry)
        if not name:
            raise CheckError(f"{path}: unparsed net {entry[:60]}")
        head = entry.split("+", 1)[0]
        design["nets"][name.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\w+)", entry):
            design["wire_layers"].add(layer)
    if len(design["nets"]) != count:
        raise CheckError(f"{path}: NETS declares {count}, found {len(design['nets'])}")
    return design


# ----------------------------------------------------------------
# Checks
# ----------------------------------------------------------------

class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, text):
        print(("PASS " if passed else "FAIL ") + text)
        if not passed:
            self.failures += 1


def box_of(component, masters):
    master = masters[component["master"]]
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def check_outline(report, design, settings, masters, synth_masters, targets):
    die = [float(value) for value in settings["DIE_AREA"].split()]
    core = [float(value) for value in settings["CORE_AREA"].split()]
    width, height = die[2] - die[0], die[3] - die[1]
    report.check(abs(height / width - targets.aspect) < 0.001,
                 f"die {width:.2f} x {height:.2f} um, height/width {height / width:.4f} (target {targets.aspect})")
    report.check(all(abs(a - b) < 0.01 for a, b in zip(die, design["die"])),
                 f"DEF die area {design['die']} equals DIE_AREA {die}")

    # The outline is sized on the placed cells (scan flops and placement
    # repairs in), so the target is judged on them
    def areas(counts, source):
        cells = macros = 0.0
        for master, count in counts.items():
            if master not in masters:
                raise CheckError(f"no LEF for {master}, used in the {source}")
            area = masters[master]["width"] * masters[master]["height"] * count
            if masters[master]["class"] == "BLOCK":
                macros += area
            else:
                cells += area
        return cells, macros

    placed_masters = collections.Counter(component["master"] for component in design["components"].values())
    synth_cells, _ = areas(synth_masters, "synthesized netlist")
    cells, macros = areas(placed_masters, "placed DEF")
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * (cells + macros) / core_area
    print(f"INFO synthesized cells {synth_cells / 1e6:.3f} mm2, "
          f"{100.0 * (synth_cells + macros) / core_area:.1f}% with the macros")
    report.check(abs(utilization - targets.utilization) <= UTILIZATION_SPAN,
                 f"floorplan utilization {utilization:.1f}% (placed cells {cells / 1e6:.3f} mm2, macros "
                 f"{macros / 1e6:.3f} mm2, core {core_area / 1e6:.3f} mm2; target {targets.utilization}% "
                 f"+-{UTILIZATION_SPAN}, which needs a core of "
                 f"{(cells + macros) / targets.utilization * 100 / 1e6:.3f} mm2)")
    return core


def check_macros(report, design, settings, masters, core, targets):
    # Two macros a row; in the low-power derivative (eight rows) each SRAM
    # is two macros, macro 0 below macro 1 across a channel
    row_count = targets.rows
    macros = {name: component for name, component in design["components"].items()
              if masters[component["master"]]["class"] == "BLOCK"}
    report.check(len(macros) == 2 * row_count, f"{len(macros)} macros (target {2 * row_count})")
    rows = collections.defaultdict(list)
    for name, component in sorted(macros.items()):
        box = box_of(component, masters)
        inside = core[0] <= box[0] and core[1] <= box[1] and box[2] <= core[2] and box[3] <= core[3]
        report.check(component["status"] == "FIXED" and component["orient"] in ("N", "FS") and inside,
                     f"macro {name} {component['status']} {component['orient']} at "
                     f"({component['x']:.2f}, {component['y']:.2f}), inside the core: {inside}")
        match = re.search(r"u_buffer_([ab])[./\\]+u_sram_(\d)(?:[./\\]+u_macro_([01]))?", name)
        if not match or (row_count == 8) != (match.group(3) is not None):
            report.check(False, f"macro {name} is in no symbol buffer")
            continue
        rows[round(box[1], 1)].append((match.group(1), component["orient"], box, match.group(2), match.group(3)))

    levels = sorted(rows)
    report.check(len(levels) == row_count and all(len(rows[level]) == 2 for level in levels),
                 f"macros stand in {len(levels)} rows of {[len(rows[level]) for level in levels]} "
                 f"(target {row_count} rows of 2)")
    if len(levels) != row_count:
        return None
    buffers = [{entry[0] for entry in rows[level]} for level in levels]
    orients = [{entry[1] for entry in rows[level]} for level in levels]
    half = row_count // 2
    report.check(buffers == [{"a"}] * half + [{"b"}] * half,
                 f"rows from the south hold buffers {[''.join(sorted(b)) for b in buffers]} "
                 f"(target {' '.join(['a'] * half + ['b'] * half)})")
    report.check(orients == [{"FS"}, {"N"}] * half,
                 f"row orientations {[''.join(sorted(o)) for o in orients]} "
                 f"(target {' '.join(['FS N'] * half)}, pins facing the channels)")
    if row_count == 8:
        # Each SRAM's macro 0 and macro 1 in one column across a channel
        split = []
        for lower, upper in zip(levels[0::2], levels[1::2]):
            for entry in rows[lower]:
                above = [other for other in rows[upper] if abs(other[2][0] - entry[2][0]) < 0.01]
                if entry[4] != "0" or len(above) != 1 or above[0][4] != "1" or above[0][3] != entry[3] \
                        or above[0][0] != entry[0]:
                    split.append(f"{entry[0]}{entry[3]}")
        report.check(not split, "each SRAM's macro 0 faces its macro 1 across a channel"
                     + (f", not so for {split}" if split else ""))
    tops = [max(entry[2][3] for entry in rows[level]) for level in levels]
    channels = [levels[index + 1] - tops[index] for index in range(0, row_count, 2)]
    backs = [levels[index + 1] - tops[index] for index in range(1, row_count - 1, 2)]
    low, high = targets.channel
    report.check(all(low <= channel <= high for channel in channels),
                 "channels " + ", ".join(f"{'ABCD'[index]} {channel:.1f} um" for index, channel in enumerate(channels))
                 + f" (target {low} to {high})")
    report.check(all(BACK_TO_BACK[0] <= back <= BACK_TO_BACK[1] for back in backs),
                 "rows back to back " + ", ".join(f"{back:.1f}" for back in backs)
                 + f" um apart (target {BACK_TO_BACK[0]} to {BACK_TO_BACK[1]})")
    report.check(abs(levels[0] - core[1]) < 1.0, f"lowest row at the core south edge ({levels[0] - core[1]:.2f} um)")

    # Keep-out: no standard cell within the halo of a macro
    halo = max(float(value) for value in settings["MACRO_PLACE_HALO"].split())
    boxes = [box_of(component, masters) for component in macros.values()]
    intruders = []
    for name, component in design["components"].items():
        if name in macros or component["x"] is None:
            continue
        cell = box_of(component, masters)
        for box in boxes:
            if cell[0] < box[2] + halo and box[0] - halo < cell[2] and cell[1] < box[3] + halo and box[1] - halo < cell[3]:
                intruders.append(name)
                break
    covered = sum(1 for box in boxes if any(
        block[0] <= box[0] - halo + 0.01 and block[1] <= max(box[1] - halo, core[1]) + 0.01 and
        block[2] >= box[2] + halo - 0.01 and block[3] >= min(box[3] + halo, core[3]) - 0.01
        for block in design["blockages"]))
    report.check(not intruders, f"{len(intruders)} cells inside the {halo} um keep-out of a macro"
                 + (f", e.g. {intruders[:3]}" if intruders else ""))
    report.check(covered == len(boxes), f"{covered} of {len(boxes)} macros have a placement blockage over their keep-out")
    return tops[1], levels[2]


def check_pins(report, design, gap, reference=None):
    die = design["die"]
    misplaced = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        side = next((side for pattern, side in SIDES if re.search(pattern, name)), None)
        if side is None:
            misplaced.append(f"{name} (no side)")
            continue
        if pin["x"] is None:
            misplaced.append(f"{name} (unplaced)")
            continue
        found = {"west": abs(pin["x"] - die[0]) < 1.0, "east": abs(pin["x"] - die[2]) < 1.0,
                 "north": abs(pin["y"] - die[3]) < 1.0, "south": abs(pin["y"] - die[1]) < 1.0}
        if not found[side]:
            misplaced.append(f"{name} (not {side})")
        if pin["layer"] not in LAYERS:
            misplaced.append(f"{name} (layer {pin['layer']})")
    report.check(not misplaced, f"{len(design['pins'])} pins on their sides"
                 + (f", misplaced: {misplaced[:6]}" if misplaced else ""))
    clock = design["pins"].get("clk")
    if reference is not None:
        moved = [name for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")
                 and (name not in reference or pin["x"] is None
                      or abs(pin["x"] - reference[name][0]) > 0.005 or abs(pin["y"] - reference[name][1]) > 0.005)]
        report.check(not moved, f"every signal pin at its position in the reference pin file"
                     + (f", not so: {moved[:6]}" if moved else ""))
    elif gap and clock and clock["y"] is not None:
        report.check(gap[0] <= clock["y"] <= gap[1],
                     f"clk at y {clock['y']:.2f} um, between the channels ({gap[0]:.2f} to {gap[1]:.2f})")
    else:
        report.check(False, "clk position between the channels cannot be judged")


def read_pin_file(path):
    pins = {}
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            match = re.match(r"^place_pin -pin_name \{([^}]+)\} -layer \S+ -location \{(\S+) (\S+)\}", line)
            if match:
                pins[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    if not pins:
        raise CheckError(f"{path}: no place_pin lines")
    return pins


def check_pin_order(report, design, reference):
    # Each edge's pins in the same order along it as in the reference
    die = design["die"]
    edges = collections.defaultdict(list)
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if name not in reference or pin["x"] is None:
            report.check(False, f"pin {name} is unplaced or not in the reference pin file")
            return
        if abs(pin["x"] - die[0]) < 1.0 or abs(pin["x"] - die[2]) < 1.0:
            edge = "west" if abs(pin["x"] - die[0]) < 1.0 else "east"
            edges[edge].append((pin["y"], reference[name][1], name))
        else:
            edge = "north" if abs(pin["y"] - die[3]) < 1.0 else "south"
            edges[edge].append((pin["x"], reference[name][0], name))
    missing = set(reference) - {name for members in edges.values() for _, _, name in members}
    report.check(not missing, f"every pin of the reference is placed ({len(missing)} missing)")
    for edge, members in sorted(edges.items()):
        here = [name for _, _, name in sorted(members)]
        there = [name for _, _, name in sorted(members, key=lambda member: (member[1], member[0]))]
        moved = [name for a, name in zip(there, here) if a != name]
        report.check(not moved, f"{len(members)} pins on the {edge} edge in the reference's order"
                     + (f", first out of order: {moved[:3]}" if moved else ""))


def check_scan(report, design, masters):
    components = design["components"]
    pin_net = {}
    loads = collections.defaultdict(list)
    drivers = {}
    port_net = {}
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            if owner == "PIN":
                port_net[pin] = net
                continue
            pin_net[(owner, pin)] = net
            direction = masters[components[owner]["master"]]["pins"].get(pin, ("INPUT",))[0]
            if direction == "OUTPUT":
                drivers[net] = (owner, pin)
            else:
                loads[net].append((owner, pin))

    def source_port(net, through):
        for depth in range(64):
            ports = [pin for owner, pin in design["nets"][net] if owner == "PIN"]
            if ports:
                return ports[0]
            if net not in drivers:
                return None
            owner, _ = drivers[net]
            pins = masters[components[owner]["master"]]["pins"]
            inputs = [pin for pin, (direction, use) in pins.items()
                      if direction == "INPUT" and use == "SIGNAL" and (owner, pin) in pin_net]
            pin = through if through in inputs else (inputs[0] if len(inputs) == 1 else None)
            if pin is None:
                return None
            net = pin_net[(owner, pin)]
        return None

    flops = [name for name, component in components.items()
             if {"CLK", "D"} <= set(masters[component["master"]]["pins"])]
    plain = [name for name in flops if "SCD" not in masters[components[name]["master"]]["pins"]]
    report.check(not plain, f"{len(flops)} flops, {len(plain)} without scan" + (f", e.g. {plain[:3]}" if plain else ""))
    domain = {name: source_port(pin_net[(name, "CLK")], "CLK") if (name, "CLK") in pin_net else None for name in flops}

    enables = [name for name in flops if (name, "SCE") not in pin_net
               or source_port(pin_net[(name, "SCE")], None) != "scan_en"]
    report.check(not enables, f"{len(enables)} scan flops whose SCE is not driven by scan_en"
                 + (f", e.g. {enables[:3]}" if enables else ""))

    def first_stage(name):
        net = pin_net.get((name, "D"))
        for depth in range(8):
            if net is None or any(owner == "PIN" for owner, _ in design["nets"][net]) or net not in drivers:
                return True
            owner, _ = drivers[net]
            if owner in domain:
                return domain[owner] != domain[name]
            pins = masters[components[owner]["master"]]["pins"]
            inputs = [pin for pin, (direction, use) in pins.items() if direction == "INPUT" and use == "SIGNAL"]
            if not inputs:
                return True
            if len(inputs) != 1:
                return False
            net = pin_net.get((owner, inputs[0]))
        return False

    def through_buffers(net):
        # SCD loads and ports reached from a net through buffers and inverters
        found, ports, seen, queue = [], [], set(), [net]
        while queue:
            current = queue.pop()
            if current in seen or current is None:
                continue
            seen.add(current)
            ports += [pin for owner, pin in design["nets"][current] if owner == "PIN"]
            for owner, pin in loads.get(current, []):
                if pin == "SCD":
                    found.append(owner)
                    continue
                pins = masters[components[owner]["master"]]["pins"]
                inputs = [name for name, (direction, use) in pins.items() if direction == "INPUT" and use == "SIGNAL"]
                outputs = [name for name, (direction, use) in pins.items() if direction == "OUTPUT"]
                if owner not in domain and len(inputs) == 1 and len(outputs) == 1:
                    queue.append(pin_net.get((owner, outputs[0])))
        return found, ports

    chained = set()
    clocks = collections.Counter()
    index = 0
    while f"scan_in[{index}]" in port_net or f"scan_in\\[{index}\\]" in port_net:
        key = f"scan_in[{index}]" if f"scan_in[{index}]" in port_net else f"scan_in\\[{index}\\]"
        out_key = key.replace("scan_in", "scan_out")
        net = port_net[key]
        chain = []
        ports = []
        while net is not None:
            nexts, ports = through_buffers(net)
            if len(nexts) != 1 or nexts[0] in chained:
                break
            chain.append(nexts[0])
            chained.add(nexts[0])
            net = pin_net.get((nexts[0], "Q"))
        ends_at_port = out_key in ports
        chain_clocks = {domain.get(flop) for flop in chain}
        clock = chain_clocks.pop() if len(chain_clocks) == 1 else None
        clocks[clock] += 1
        expected = "clk" if index < CHAINS["clk"] else "reg_clk"
        report.check(ends_at_port and clock == expected and chain and not first_stage(chain[-1]),
                     f"chain {index}: {len(chain)} flops on {clock or 'several clocks'} (target {expected}), "
                     f"reaches {out_key}: {ends_at_port}, ends on a synchronizer first stage: "
                     f"{bool(chain) and first_stage(chain[-1])}")
        index += 1
    report.check(dict(clocks) == CHAINS, f"{index} chains by clock {dict(clocks)} (target {CHAINS})")
    missing = [name for name in flops if name not in chained]
    report.check(not missing, f"{len(missing)} scan flops on no chain" + (f", e.g. {missing[:3]}" if missing else ""))


def check_layers(report, design, settings, layers):
    low, high = settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]
    allowed = set(LAYERS)
    report.check(low in allowed and high in allowed and layers.index(low) <= layers.index(high),
                 f"routing layers {low} to {high} (within {LAYERS[0]} to {LAYERS[-1]})")
    report.check(high == LAYERS[-1], f"top routing layer {high} (target {LAYERS[-1]})")
    beyond = sorted(design["wire_layers"] - allowed)
    report.check(not beyond, "signal wires only on Metal1 to Metal5" + (f", found {beyond}" if beyond else ""))


# ----------------------------------------------------------------
# Main
# ----------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Hold a placed design to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--synth", required=True, help="synthesized netlist, for the floorplan utilization")
    parser.add_argument("--config", nargs="+", required=True,
                        help="the layout settings (config.mk, then the files that set over it)")
    parser.add_argument("--utilization", type=float, required=True, help="target utilization of cells and macros, percent")
    parser.add_argument("--aspect", type=float, required=True, help="target die height over width")
    parser.add_argument("--channel", nargs=2, type=float, required=True, metavar=("MIN", "MAX"),
                        help="range of the channels between facing macro rows, um")
    parser.add_argument("--pin-order", help="place_pin file whose order of pins along each edge the layout keeps")
    parser.add_argument("--pin-exact", action="store_true",
                        help="every pin stands exactly where the --pin-order file puts it")
    parser.add_argument("--rows", type=int, choices=(4, 8), default=4,
                        help="macro rows: 4 of one macro an SRAM, 8 of two macros an SRAM")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--top", default="tarvos_fb")
    options = parser.parse_args()

    report = Report()
    try:
        masters, layers = read_lef(options.lef)
        settings = read_config(options.config)
        design = read_def(options.def_file)
        synth_masters, _ = cell_audit.netlist_masters(options.synth, options.top)
        unknown = {component["master"] for component in design["components"].values()} - set(masters)
        if unknown:
            raise CheckError(f"no LEF for masters {sorted(unknown)[:5]}")
        core = check_outline(report, design, settings, masters, synth_masters, options)
        gap = check_macros(report, design, settings, masters, core, options)
        if options.pin_exact and not options.pin_order:
            raise CheckError("--pin-exact needs --pin-order")
        check_pins(report, design, gap, read_pin_file(options.pin_order) if options.pin_exact else None)
        if options.pin_order:
            check_pin_order(report, design, read_pin_file(options.pin_order))
        check_scan(report, design, masters)
        check_layers(report, design, settings, layers)
    except (CheckError, cell_audit.AuditError, KeyError, ValueError) as error:
        print(f"check_floorplan: FAIL cannot check: {error}", file=sys.stderr)
        return 2
    if report.failures:
        print(f"check_floorplan: FAIL {report.failures} checks")
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
