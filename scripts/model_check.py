#!/usr/bin/env python3
# ----------------------------------------------------------------
# model_check.py
# Timing model held against flat timing
# ----------------------------------------------------------------

import argparse
import bisect
import fnmatch
import os
import re
import sys

# The Liberty reader of the approved-cell script, without a bytecode cache in scripts/
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from approved_cells import read_liberty  # noqa: E402

# Port groups of the frame builder, first match wins
PORT_GROUPS = [
    ("reset", ["rst_n", "reg_rst_n"]),
    ("scan control", ["scan_en", "scan_mode"]),
    ("scan", ["scan_in*", "scan_out*"]),
    ("cell", ["cell_*"]),
    ("loop", ["loop_*"]),
    ("register", ["reg_*"]),
]

CHECKS = {
    "setup_rising": "setup",
    "hold_rising": "hold",
}
IGNORED_TYPES = {"min_pulse_width", "minimum_period"}


class CheckError(Exception):
    pass


# ----------------------------------------------------------------
# Model
# ----------------------------------------------------------------

def numbers(text):
    return [float(value) for value in text.replace("\\", " ").split(",") if value.strip()]


class Tables:
    def __init__(self, library):
        self.templates = {}
        for template in library.children("lu_table_template"):
            variables = {}
            for index in (1, 2, 3):
                variable = template.attributes.get(f"variable_{index}")
                if variable:
                    variables[index] = variable
            indices = {index: numbers(template.attributes[f"index_{index}"][0])
                       for index in variables if f"index_{index}" in template.attributes}
            self.templates[template.args[0]] = (variables, indices)

    def lookup(self, table, point):
        name = table.args[0] if table.args else "scalar"
        values = [numbers(row) for row in table.attributes["values"]]
        if name == "scalar":
            return values[0][0]
        if name not in self.templates:
            raise CheckError(f"table template {name} is not defined")
        variables, indices = self.templates[name]
        for index in variables:
            if f"index_{index}" in table.attributes:
                indices = dict(indices)
                indices[index] = numbers(table.attributes[f"index_{index}"][0])
        for variable in variables.values():
            if variable not in point:
                raise CheckError(f"no flat figure for the table variable {variable}")
        if len(variables) == 1:
            return interpolate(indices[1], values[0] if len(values) == 1 else [row[0] for row in values],
                               point[variables[1]])
        if len(variables) == 2:
            rows = [interpolate(indices[2], row, point[variables[2]]) for row in values]
            return interpolate(indices[1], rows, point[variables[1]])
        raise CheckError(f"table template {name} has {len(variables)} variables")


def interpolate(axis, values, at):
    if len(axis) != len(values):
        raise CheckError("a table's index and values differ in length")
    if len(axis) == 1:
        return values[0]
    high = min(max(bisect.bisect_right(axis, at), 1), len(axis) - 1)
    low = high - 1
    share = (at - axis[low]) / (axis[high] - axis[low])
    return values[low] + share * (values[high] - values[low])


def model_pins(cell):
    pins = list(cell.children("pin"))
    for bus in cell.children("bus"):
        pins += bus.children("pin")
    return pins


def read_model(path, flat, derates):
    library = read_liberty(path)
    if library.attributes.get("time_unit") != "1ns":
        raise CheckError(f"{path}: time unit is not 1ns")
    if library.attributes.get("capacitive_load_unit") != ["1", "pF"]:
        raise CheckError(f"{path}: capacitance unit is not 1 pF")
    cells = library.children("cell")
    if len(cells) != 1:
        raise CheckError(f"{path}: expected one cell, found {len(cells)}")
    tables = Tables(library)
    figures = {}
    names = []
    for pin in model_pins(cells[0]):
        names.append(pin.args[0])
        name = pin.args[0]
        for timing in pin.children("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            clock = timing.attributes.get("related_pin", name)
            if kind in IGNORED_TYPES:
                continue
            if kind in CHECKS:
                for edge in ("rise", "fall"):
                    key = ("input", name, edge, clock, CHECKS[kind])
                    for table in timing.children(f"{edge}_constraint"):
                        point = flat.point(key)
                        figures[key] = tables.lookup(table, {
                            "related_pin_transition": point["clock_slew"],
                            "constrained_pin_transition": point["data_slew"]})
            elif kind == "rising_edge":
                side = "early" if "sdf_cond" in timing.attributes else "late"
                for edge in ("rise", "fall"):
                    key = ("output", name, edge, clock, side)
                    for table in timing.children(f"cell_{edge}"):
                        point = flat.point(key)
                        figures[key] = derates[side] * tables.lookup(table, {
                            "input_net_transition": point["clock_slew"],
                            "related_pin_transition": point["clock_slew"],
                            "total_output_net_capacitance": point["load"]})
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                side = "early" if kind.startswith("min") else "late"
                for edge in ("rise", "fall"):
                    key = ("latency", "model", edge, name, side)
                    for table in timing.children(f"cell_{edge}"):
                        point = flat.point(("latency", "port_registers", edge, name, side))
                        figures[key] = derates[side] * tables.lookup(table, {
                            "input_net_transition": point["clock_slew"],
                            "related_pin_transition": point["clock_slew"]})
            else:
                raise CheckError(f"{path}: pin {name} has a timing type that this check does not read: {kind}")
    return figures, names


# ----------------------------------------------------------------
# Flat timing and constraints
# ----------------------------------------------------------------

class Flat:
    COLUMNS = ["kind", "name", "edge", "clock", "check", "value", "data_slew", "clock_slew", "load"]

    def __init__(self, path):
        self.figures = {}
        self.points = {}
        with open(path) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if header != self.COLUMNS:
                raise CheckError(f"{path}: unexpected header {header}")
            for number, line in enumerate(handle, start=2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != len(self.COLUMNS):
                    raise CheckError(f"{path}:{number}: cannot read {line.strip()!r}")
                row = dict(zip(self.COLUMNS, fields))
                key = tuple(row[column] for column in self.COLUMNS[:5])
                if row["kind"] not in ("input", "output", "latency", "crossing"):
                    raise CheckError(f"{path}:{number}: unknown kind {row['kind']!r}")
                if key in self.figures:
                    raise CheckError(f"{path}:{number}: {key} given twice")
                try:
                    self.figures[key] = float(row["value"])
                    self.points[key] = {column: float(row[column]) if row[column] else 0.0
                                        for column in ("data_slew", "clock_slew", "load")}
                except ValueError:
                    raise CheckError(f"{path}:{number}: cannot read {line.strip()!r}")
        if not any(key[0] == "latency" for key in self.figures):
            raise CheckError(f"{path}: no clock arrivals")

    def crossing(self, key):
        """The flat crossing row that a model check arc of an input stands for."""
        kind, name, edge, clock, _ = key
        if kind != "input":
            return None
        for found in self.figures:
            if found[0] == "crossing" and found[1:4] == (name, edge, clock):
                return found
        return None

    def point(self, key):
        crossing = self.crossing(key)
        if crossing:
            return self.points[crossing]
        if key not in self.points:
            # The model states a figure that flat timing lacks; the comparison reports it.
            return {"data_slew": 0.0, "clock_slew": 0.0, "load": 0.0}
        return self.points[key]


CLOCK_PAIR = re.compile(r"-from \[get_clocks (\w+)\] -to \[get_clocks (\w+)\]\s*$")


def read_bounds(path):
    """Crossing bounds and hold false paths between clocks, by (launch, capture)."""
    bounds = {}
    hold_free = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0] not in ("set_max_delay", "set_false_path"):
                continue
            pair = CLOCK_PAIR.search(line)
            if not pair:
                raise CheckError(f"{path}: cannot read {line.strip()!r}")
            if words[0] == "set_false_path":
                if words[1:2] != ["-hold"]:
                    raise CheckError(f"{path}: cannot read {line.strip()!r}")
                hold_free.add(pair.groups())
            else:
                if "-ignore_clock_latency" not in words:
                    raise CheckError(f"{path}: a crossing bound that counts clock latency is not read: {line.strip()!r}")
                bounds[pair.groups()] = float(words[1])
    return bounds, hold_free


def read_derates(path):
    found = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0] != "set_timing_derate":
                continue
            side = "early" if "-early" in words else "late" if "-late" in words else None
            kind = "cell" if "-cell_delay" in words else "net" if "-net_delay" in words else None
            if side is None or kind is None or len(words) != 4:
                raise CheckError(f"{path}: cannot read {line.strip()!r}")
            found[(side, kind)] = float(words[3])
    derates = {}
    for side in ("early", "late"):
        cell = found.get((side, "cell"), 1.0)
        net = found.get((side, "net"), 1.0)
        if cell != net:
            raise CheckError(f"{path}: {side} derates differ on cells and nets, which the model cannot carry")
        derates[side] = cell
    return derates


def port_group(name, direction):
    base = re.sub(r"\[\d+\]$", "", name)
    for group, patterns in PORT_GROUPS:
        if any(fnmatch.fnmatchcase(name, pattern) or fnmatch.fnmatchcase(base, pattern) for pattern in patterns):
            return f"{group} {direction}s"
    raise CheckError(f"port {name} is in no port group")


# ----------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------

def read_context(path):
    """Crossing figures of the timer on the model in a netlist, by (port, edge, clock, launch)."""
    figures = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["port", "edge", "clock", "launch", "value"]:
            raise CheckError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                raise CheckError(f"{path}:{number}: cannot read {line.strip()!r}")
            try:
                figures[tuple(fields[:4])] = float(fields[4]) if fields[4] else None
            except ValueError:
                raise CheckError(f"{path}:{number}: cannot read {line.strip()!r}")
    return figures


def compare(corner, model, flat, tolerance_ps, bounds, hold_free, context):
    rows = {}
    misses = []

    def note(group, check, model_value, flat_value, label):
        row = rows.setdefault((group, check), {"count": 0, "model": [], "flat": [], "worst": 0.0, "failed": 0})
        row["count"] += 1
        if model_value is None or flat_value is None:
            row["failed"] += 1
            side = "model" if model_value is None else "flat timing"
            misses.append(f"{corner} {label}: {check} missing in the {side}")
            return
        row["model"].append(model_value)
        row["flat"].append(flat_value)
        difference = model_value - flat_value
        if abs(difference) > abs(row["worst"]):
            row["worst"] = difference
        if abs(difference) > tolerance_ps / 1000.0:
            row["failed"] += 1
            misses.append(f"{corner} {label}: {check} model {model_value:.3f} ns, flat {flat_value:.3f} ns, "
                          f"difference {difference * 1000:+.0f} ps")

    # A crossing input is compared as the time that the bound of the
    # model's constraints leaves after its check arc, against the block's
    # required time under its own bound less the data delay. Its hold arc
    # is not used where the constraints cut hold across the clocks.
    crossings = sorted(key for key in flat.figures if key[0] == "crossing")
    for key in crossings:
        _, name, edge, clock, launch = key
        group = port_group(name, "input") + " crossing"
        label = f"{name} {edge} from {launch} to {clock}"
        arc = model.pop(("input", name, edge, clock, "setup"), None)
        bound = bounds.get((launch, clock))
        note(group, "timer", context.pop((name, edge, clock, launch), None), flat.figures[key],
             f"{label} timed on the model")
        if bound is None:
            note(group, "bound", None, flat.figures[key], label)
            misses[-1] = f"{corner} {label}: no bound from {launch} to {clock} in the model's constraints"
            continue
        note(group, "bound", None if arc is None else bound - arc, flat.figures[key], label)
        hold = ("input", name, edge, clock, "hold")
        if hold in model and (launch, clock) in hold_free:
            del model[hold]
    for key in sorted(context):
        note(port_group(key[0], "input") + " crossing", "timer", context[key], None,
             f"{key[0]} {key[1]} from {key[3]} to {key[2]} timed on the model")
    for key in sorted(model):
        if key[0] == "input" and key[4] == "hold" and any(
                found[1:4] == key[1:4] for found in crossings):
            note(port_group(key[1], "input") + " crossing", "hold", model.pop(key), None,
                 f"{key[1]} {key[2]} to {key[3]}, hold not cut in the model's constraints")

    port_keys = sorted(key for key in set(model) | set(flat.figures) if key[0] not in ("latency", "crossing"))
    for key in port_keys:
        kind, name, edge, clock, check = key
        group = port_group(name, kind)
        label = f"{name} {edge} on {clock}"
        note(group, check, model.get(key), flat.figures.get(key), label)

    # The model's clock latency stands for the port registers. The span
    # over every sink is shown beside it and not compared.
    clocks = sorted({key[3] for key in flat.figures if key[0] == "latency"})
    spans = []
    for clock in clocks:
        for edge in ("rise", "fall"):
            for side in ("early", "late"):
                group = f"{clock} latency at port registers, {edge}"
                note(group, side, model.get(("latency", "model", edge, clock, side)),
                     flat.figures.get(("latency", "port_registers", edge, clock, side)), f"{clock} clock pin {edge}")
        sinks = [flat.figures.get(("latency", "sinks", "rise", clock, side)) for side in ("early", "late")]
        if None in sinks:
            raise CheckError(f"flat timing has no arrivals over every sink of {clock}")
        spans.append((clock, *sinks))
    return rows, misses, spans


def summary(values, check):
    if not values:
        return "-"
    worst = min(values) if check in ("early", "bound", "timer") else max(values)
    return f"{worst:.3f}"


def main():
    parser = argparse.ArgumentParser(description="Hold a Liberty timing model against flat timing of the netlist.")
    parser.add_argument("--corner", nargs=4, action="append", required=True,
                        metavar=("NAME", "MODEL", "FLAT", "CONTEXT"),
                        help="corner name, its Liberty model, the flat timing report of flat_timing.tcl and "
                             "the crossing report of model_context.tcl")
    parser.add_argument("--sdc", required=True, help="constraints that go with the models, for derates and crossing bounds")
    parser.add_argument("--mode", required=True, help="mode of the models")
    parser.add_argument("--tolerance-ps", type=float, default=20.0, help="largest difference that passes")
    options = parser.parse_args()

    lines = []
    failed = 0
    try:
        derates = read_derates(options.sdc)
        bounds, hold_free = read_bounds(options.sdc)
        lines.append(f"Mode {options.mode}, models read with {os.path.basename(options.sdc)}.")
        lines.append(f"Tolerance: {options.tolerance_ps:g} ps on every figure.")
        lines.append(f"Model delays carry the derates of the constraints, early {derates['early']:g} and late "
                     f"{derates['late']:g}, as the chip's timer applies them; constraints carry them already.")
        lines.append("Figures at the flat timing's port slews (0 without a driving cell) and output loads.")
        lines.append("Crossing inputs: the block's required time under its bound less the data delay, against")
        lines.append("the crossing bound of the model's constraints less the model's check (bound) and against")
        lines.append("the timer on the model in a netlist with those constraints (timer).")
        lines.append("Not compared: minimum period and pulse width of the clock pins, pin capacitances and limits.")
        for corner, model_path, flat_path, context_path in options.corner:
            flat = Flat(flat_path)
            context = read_context(context_path)
            model, names = read_model(model_path, flat, derates)
            timed = {key[1] for key in model} | {key[1] for key in flat.figures} | {key[3] for key in flat.figures}
            rows, misses, spans = compare(corner, model, flat, options.tolerance_ps, bounds, hold_free, context)
            lines.append("")
            lines.append(f"Mode {options.mode}, corner {corner}: {os.path.basename(model_path)} against "
                         f"{os.path.basename(flat_path)}")
            lines.append(f"{'group':<42} {'check':<6} {'figures':>7} {'model':>8} {'flat':>8} {'largest diff':>12}  verdict")
            for (group, check), row in rows.items():
                verdict = "PASS" if row["failed"] == 0 else f"FAIL {row['failed']}"
                lines.append(f"{group:<42} {check:<6} {row['count']:>7} {summary(row['model'], check):>8} "
                             f"{summary(row['flat'], check):>8} {row['worst'] * 1000:>+9.0f} ps  {verdict}")
            for clock, early, late in spans:
                lines.append(f"{clock} flat insertion over every sink, not in the model: {early:.3f} to {late:.3f} ns")
            untimed = sorted(name for name in names if name not in timed)
            lines.append(f"Ports without a figure in the model or in flat timing: {' '.join(untimed) or 'none'}")
            failed += len(misses)
            lines.extend(f"  miss {text}" for text in misses)
    except (OSError, ValueError, CheckError) as error:
        lines.append(f"model_check {options.mode}: ERROR {error}")
        print("\n".join(lines))
        return 2

    lines.append("")
    lines.append(f"model_check {options.mode}: "
                 f"{'PASS' if failed == 0 else f'FAIL, {failed} figures outside the tolerance or missing'}")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
