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
# Rewrite
# ----------------------------------------------------------------

def rewrite(lines, arrivals, name, description, note):
    output = []
    variables = {}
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
            output += delay_lines(line, clock, arrivals[clock])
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
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    try:
        arrivals = read_arrivals(options.arrivals)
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
            "off -max and added to -min. Output paths whose register shares more",
            "of the tree still time more pessimistic than with the committed",
            "constraints. Input paths time alike.",
        ]
        lines = rewrite(source, arrivals, name, f"Stand-alone {options.mode} constraints, {options.corner} corner",
                        note)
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
