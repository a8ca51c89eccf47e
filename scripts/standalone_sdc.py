#!/usr/bin/env python3
# ----------------------------------------------------------------
# standalone_sdc.py
# Constraints of one mode and corner without the helper
# ----------------------------------------------------------------

import argparse
import os
import re
import sys

RULE = "# " + "-" * 64
HELPER_SOURCE = re.compile(r"^\s*source\s+\S*/signoff/sdc\.tcl\s*$")
ARRIVAL_VARIABLE = re.compile(r"^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
EXPANSION = re.compile(r"\{\*\}(?:\$(\w+)|\[at_mean_arrival\s+(\w+)\])")
FREE_SWITCH = re.compile(r"^if \{!\[info exists ::env\((\w+)\)\] \|\| !\$::env\(\1\)\} \{$")
NUMBER = r"(-?\d+(?:\.\d*)?)"
VARIABLE_SET = re.compile(r"^\s*set\s+(\w+)\s")
PORT_COLLECTION = r"\[get_ports\s+(\{[^{}]*\}|[^\s\[\]{}]+)\]"
LAST_ARGUMENT = re.compile(rf"(\$(\w+)|{PORT_COLLECTION})\s*$")
CREDIT_COLUMNS = ["port", "clock", "credit", "pin"]
EXCEPTIONS = ("set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay", "set_case_analysis",
              "set_disable_timing", "set_clock_groups")


class SdcError(Exception):
    pass


def read_arrivals(path):
    arrivals = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header != ["clock", "register", "early", "late", "mean", "credit"]:
            raise SdcError(f"{path}: unexpected header {header}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise SdcError(f"{path}: cannot read {line.strip()!r}")
            clock, register, early, late, mean, credit = fields
            arrivals[clock] = {"register": register, "early": float(early), "late": float(late), "mean": float(mean),
                               "credit": float(credit)}
            if arrivals[clock]["credit"] < 0:
                raise SdcError(f"{path}: negative credit for {clock}")
    if not arrivals:
        raise SdcError(f"{path}: no clock arrivals")
    return arrivals


def read_credits(path):
    """Credit of each output on the clock of its launching registers: clock -> port -> (credit, pin)."""
    credits = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != CREDIT_COLUMNS:
            raise SdcError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(CREDIT_COLUMNS):
                raise SdcError(f"{path}:{number}: cannot read {line.strip()!r}")
            port, clock, credit, pin = fields
            try:
                value = float(credit)
            except ValueError:
                raise SdcError(f"{path}:{number}: cannot read {line.strip()!r}")
            if value < 0:
                raise SdcError(f"{path}:{number}: negative credit for {port}")
            if port in credits.setdefault(clock, {}):
                raise SdcError(f"{path}:{number}: {port} given twice on {clock}")
            credits[clock][port] = (value, pin)
    return credits


# ----------------------------------------------------------------
# Port delays
# ----------------------------------------------------------------

def delay_lines(line, clock, arrival):
    """The delay command with its clock named and its values counted from the clock edge."""
    command = line.split()[0]
    if command not in ("set_input_delay", "set_output_delay"):
        raise SdcError(f"a clock arrival is used outside a port delay: {line.strip()}")
    text = EXPANSION.sub(f"-clock {clock}", line, count=1)
    if re.search(r"-(clock_fall|reference_pin|network_latency_included|source_latency_included)\b", text):
        raise SdcError(f"option not handled: {line.strip()}")

    # Inputs launch late for setup and early for hold. Outputs are captured
    # early for setup and late for hold, so their arrival is taken off,
    # less the pessimism removal that every launching register is owed at
    # the tree it shares with the reference register.
    if command == "set_input_delay":
        shift = {"max": arrival["late"], "min": arrival["early"]}
    else:
        shift = {"max": -arrival["early"] - arrival["credit"], "min": -arrival["late"] + arrival["credit"]}

    sided = re.search(rf"-(max|min)\s+{NUMBER}(\s*)", text)
    if sided:
        side, value = sided.group(1), float(sided.group(2))
        new = f"-{side} {value + shift[side]:.3f} "
        return [text[:sided.start()] + new.ljust(len(sided.group(0))) + text[sided.end():]]
    bare = re.search(rf"(-clock {clock})\s+{NUMBER}(\s*)", text)
    if not bare:
        raise SdcError(f"no delay value found: {line.strip()}")
    value = float(bare.group(2))
    lines = []
    for side in ("max", "min"):
        new = f"{bare.group(1)} -{side} {value + shift[side]:.3f} "
        lines.append(text[:bare.start()] + new.ljust(len(bare.group(0))) + text[bare.end():])
    return lines


# ----------------------------------------------------------------
# Port collections
# ----------------------------------------------------------------

def port_sets(lines):
    """Each variable set in the file: name -> [(line index, port patterns, or None if not a plain get_ports)]."""
    sets = {}
    index = 0
    while index < len(lines):
        variable = VARIABLE_SET.match(lines[index])
        if not variable:
            index += 1
            continue
        text, end = lines[index], index
        while (text.count("{") != text.count("}") or text.count("[") != text.count("]")) and end + 1 < len(lines):
            end += 1
            text += "\n" + lines[end]
        collection = re.fullmatch(rf"\s*set\s+\w+\s+{PORT_COLLECTION}\s*", text, re.S)
        sets.setdefault(variable.group(1), []).append((index, port_words(collection.group(1)) if collection else None))
        index = end + 1
    return sets


def port_words(text):
    return (text[1:-1] if text.startswith("{") else text).split()


def port_matches(pattern, port):
    """get_ports matching: a name, a bus by its name, or a glob."""
    expression = re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".")
    return re.fullmatch(rf"{expression}(\[\d+\])?", port) is not None


def line_ports(line, index, sets):
    """Port patterns of the collection that ends a delay line, or None."""
    last = LAST_ARGUMENT.search(line)
    if not last:
        return None
    if last.group(3):
        return port_words(last.group(3))
    earlier = [patterns for start, patterns in sets.get(last.group(2), []) if start < index]
    return earlier[-1] if earlier else None


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def port_list(ports, indent):
    """Ports as a get_ports collection, wrapped after 100 columns."""
    rows = [[]]
    width = indent
    for port in ports:
        if rows[-1] and width + len(port) + 1 > 100:
            rows.append([])
            width = indent
        rows[-1].append(port)
        width += len(port) + 1
    return "[get_ports {" + ("\n" + " " * indent).join(" ".join(row) for row in rows) + "}]"


def own_credit_lines(line, index, clock, arrival, credits, sets, base):
    """Lines after an output delay line for those of its ports whose registers share more of the tree."""
    owed = {port: value for port, value in credits.get(clock, {}).items() if value[0] != arrival["credit"]}
    if not owed:
        return [], set()
    patterns = line_ports(line, index, sets)
    if patterns is None:
        raise SdcError(f"cannot tell the ports of a delay that outputs with their own credit may be in: {line.strip()}")
    ports = [port for port in owed if any(port_matches(pattern, port) for pattern in patterns)]
    if ports and "-add_delay" in line:
        raise SdcError(f"own credits cannot be given beside -add_delay: {line.strip()}")

    groups = {}
    for port in ports:
        credit, pin = owed[port]
        for own, common in zip(delay_lines(line, clock, dict(arrival, credit=credit)), base):
            if own != common:
                groups.setdefault((-credit, pin), {}).setdefault(own, []).append(port)
    lines = []
    for (credit, pin), texts in sorted(groups.items()):
        lines.append(f"# Own credit {-credit:.3f} ns, tree shared down to {pin}")
        for own, members in sorted(texts.items()):
            text = own[:LAST_ARGUMENT.search(own).start()].rstrip() + " "
            lines.append(text + port_list(sorted(members, key=natural), len(text) + len("[get_ports {")))
    return lines, set(ports)


# ----------------------------------------------------------------
# Rewrite
# ----------------------------------------------------------------

def rewrite(lines, arrivals, credits, name, description, note):
    output = []
    variables = {}
    sets = port_sets(lines)
    given = {}
    in_switch = False
    position = 0

    # Banner of the source file gives way to the new one
    if len(lines) >= 4 and lines[0].startswith("# ---") and lines[3].startswith("# ---"):
        position = 4
    output += [RULE, f"# {name}", f"# {description}", RULE, "#", *[f"# {text}".rstrip() for text in note]]

    created = False
    while position < len(lines):
        line = lines[position]
        stripped = line.strip()
        position += 1

        if HELPER_SOURCE.match(line):
            continue
        if re.match(r"^\s*source\b", line):
            raise SdcError(f"the constraints source another file: {stripped}")

        variable = ARRIVAL_VARIABLE.match(line)
        if variable:
            variables[variable.group(1)] = variable.group(2)
            continue

        # Switches on the environment hold in their unset state, which is
        # the mode's own. The comment above such a switch speaks of the
        # layout and is left out with it.
        switch = FREE_SWITCH.match(stripped)
        if switch:
            while output and output[-1].startswith("#") and output[-1] != RULE:
                output.pop()
            in_switch = True
            continue
        if "::env" in line or re.match(r"^\s*(if|else|elseif)\b", line):
            raise SdcError(f"cannot decide this switch for a stand-alone file: {stripped}")
        if in_switch and line.rstrip() == "}":
            in_switch = False
            continue
        if in_switch and line.startswith("  "):
            line = line[2:]

        expansion = EXPANSION.search(line)
        if expansion:
            clock = expansion.group(2) or variables.get(expansion.group(1))
            if clock is None:
                raise SdcError(f"unknown clock arrival ${expansion.group(1)}: {stripped}")
            if clock not in arrivals:
                raise SdcError(f"no measured arrival for clock {clock}")
            base = delay_lines(line, clock, arrivals[clock])
            output += base
            if line.split()[0] == "set_output_delay":
                extra, ports = own_credit_lines(line, position - 1, clock, arrivals[clock], credits, sets, base)
                output += extra
                given.setdefault(clock, set()).update(ports)
            continue
        if not stripped.startswith("#") and ("at_mean_arrival" in line or "mean_clock_arrival" in line):
            raise SdcError(f"cannot resolve: {stripped}")

        if not stripped and output and not output[-1].strip():
            continue
        output.append(line)
        if stripped.startswith("create_clock"):
            created = True
            following = lines[position].strip() if position < len(lines) else ""
            if not following.startswith("create_clock"):
                output += ["", "# The tree is built, so clocks propagate", "set_propagated_clock [all_clocks]"]
    if in_switch:
        raise SdcError("a switch on the environment is not closed")
    if not created:
        raise SdcError("no create_clock found")

    # An output owed more than its clock's credit must have got it
    for clock, ports in sorted(credits.items()):
        if clock not in arrivals:
            raise SdcError(f"credits given for {clock}, which has no measured arrival")
        for port, (credit, pin) in sorted(ports.items()):
            if credit > arrivals[clock]["credit"] and port not in given.get(clock, set()):
                raise SdcError(f"{port} is owed a credit of {credit:.4f} ns on {clock}, "
                               f"but no output delay of {clock} names it")
    return output


def check_reasons(lines):
    for index, line in enumerate(lines):
        words = line.split()
        if not words or words[0] not in EXCEPTIONS:
            continue
        before = lines[index - 1].strip() if index > 0 else ""
        after = lines[index + 1].strip() if index + 1 < len(lines) else ""
        if not (before.startswith("#") or after.startswith("#")):
            raise SdcError(f"exception without a reason next to it: {line.strip()}")


def main():
    parser = argparse.ArgumentParser(description="Write a mode's constraints with the port delays as numbers.")
    parser.add_argument("--sdc", required=True, help="committed constraints of the mode")
    parser.add_argument("--arrivals", required=True, help="reference registers and arrivals of arrivals.tcl")
    parser.add_argument("--credits", required=True, help="credit of each output, from arrivals.tcl")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    try:
        arrivals = read_arrivals(options.arrivals)
        credits = read_credits(options.credits)
        with open(options.sdc) as handle:
            source = handle.read().splitlines()
        name = os.path.basename(options.out)
        note = [
            f"Generated by scripts/standalone_sdc.py from {options.sdc} on the final layout.",
            "",
            f"Port delays count from the clock edge. The budgets of the {options.mode} mode",
            "counted from the arrival of each clock at the register nearest the",
            f"mean of its built tree, which at the {options.corner} corner is (ns):",
            "",
            f"  {'clock':<8} {'early':>7} {'late':>7} {'credit':>7}  register",
            *[f"  {clock:<8} {value['early']:>7.3f} {value['late']:>7.3f} {value['credit']:>7.3f}  "
              f"{value['register']}" for clock, value in sorted(arrivals.items())],
            "",
            "Input delays add the late arrival to -max and the early one to -min.",
            "Output delays take the early arrival off -max and the late one off",
            "-min. The block's timer removes the pessimism of the clock tree that",
            "a launching register shares with the reference register, and the",
            "credit above is that removal at the last pin of the tree that every",
            "register launching an output of the clock shares with it. It is taken",
            "off -max and added to -min. Outputs whose registers share more of the",
            "tree get the removal at the last pin that they share, in the delays",
            "given after their budget, which replace the first. Input paths time",
            "alike.",
        ]
        description = f"Stand-alone {options.mode} constraints, {options.corner} corner"
        lines = rewrite(source, arrivals, credits, name, description, note)
        check_reasons(lines)
    except (OSError, SdcError) as error:
        print(f"standalone_sdc: {error}", file=sys.stderr)
        return 2

    with open(options.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"standalone_sdc: wrote {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
