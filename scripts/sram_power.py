#!/usr/bin/env python3
# ----------------------------------------------------------------
# sram_power.py
# SRAM access power from the Liberty's energy per access
# ----------------------------------------------------------------

import argparse
import json
import re
import sys


def clock_energies(liberty, pin):
    try:
        text = open(liberty).read()
    except OSError as error:
        sys.exit(f"sram_power: FAIL, {error}")
    start = re.search(rf"pin\s*\(\s*{pin}\s*\)", text)
    if not start:
        sys.exit(f"sram_power: FAIL, {liberty} has no pin {pin}")
    open_brace = text.index("{", start.end())
    depth, position = 0, open_brace
    while True:
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                break
        position += 1
        if position >= len(text):
            sys.exit(f"sram_power: FAIL, pin {pin} of {liberty} does not end")
    body = text[open_brace:position]
    energies = {}
    for match in re.finditer(r'when\s*:\s*"([^"]+)"\s*;\s*rise_power\("scalar"\)\s*\{\s*values\s*\(\s*([\d.]+)\s*\)\s*;'
                             r'\s*\}\s*fall_power\("scalar"\)\s*\{\s*values\s*\(\s*([\d.]+)\s*\)', body):
        condition = " ".join(match.group(1).split())
        energies[condition] = float(match.group(2)) + float(match.group(3))
    if not energies:
        sys.exit(f"sram_power: FAIL, no internal power of {pin} read from {liberty}")
    return energies


def read_duties(path):
    duties = {}
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"sram_power: FAIL, {error}")
    for line in lines:
        match = pattern.match(line)
        if match:
            duties[match.group(1)] = float(match.group(3))
    if not duties:
        sys.exit(f"sram_power: FAIL, no activity read from {path}")
    return duties


def main():
    parser = argparse.ArgumentParser(description="SRAM power with each access's energy counted once")
    parser.add_argument("--liberty", required=True, help="SRAM Liberty of the power corner")
    parser.add_argument("--activity", required=True, help="activity of sign-off's power run (activity/activity.tcl)")
    parser.add_argument("--report", required=True, help="report.json of the same sign-off run")
    parser.add_argument("--period", type=float, required=True, help="clock period in ns")
    parser.add_argument("--goal", type=float, help="power goal of the block in mW")
    parser.add_argument("--macro-goal", type=float, help="power goal of the macros in mW")
    args = parser.parse_args()
    if args.goal is None and args.macro_goal is None:
        sys.exit("sram_power: FAIL, neither --goal nor --macro-goal given")

    energies = clock_energies(args.liberty, "A_CLK")
    states = {}
    for condition, energy in energies.items():
        terms = [term.strip() for term in condition.split("&")]
        levels = {term.lstrip("!"): not term.startswith("!") for term in terms}
        if set(levels) != {"A_MEN", "A_WEN", "A_REN"}:
            sys.exit(f"sram_power: FAIL, state '{condition}' of A_CLK not understood")
        states[(levels["A_MEN"], levels["A_WEN"], levels["A_REN"])] = energy
    if len(states) != 8:
        sys.exit(f"sram_power: FAIL, {len(states)} of the 8 states of A_CLK read")
    duties = read_duties(args.activity)
    macros = sorted({key.rsplit(".", 1)[0] for key in duties if key.endswith(".A_MEN")})
    if not macros:
        sys.exit("sram_power: FAIL, no SRAM enable in the activity")
    try:
        figures = json.load(open(args.report))["figures"]
        signoff_macros = figures["macro_power_mw"]
        signoff_total = figures["power_mw"]
    except (OSError, KeyError, ValueError) as error:
        sys.exit(f"sram_power: FAIL, {args.report}: {error}")

    # The clock pin's energy depends on the access state. Weighted by the
    # product of the three duties, as if they were independent, the states
    # give what the power check reports. Every access is a write or a read,
    # never both, and the enable's duty is their sum: each access state
    # then has the duty of its own pin, and the others none.
    total = 0.0
    print(f"{'SRAM':34s} {'write':>7s} {'read':>7s} {'independent mW':>15s} {'per access mW':>14s}")
    for macro in macros:
        try:
            men, wen, ren = (duties[f"{macro}.{pin}"] for pin in ("A_MEN", "A_WEN", "A_REN"))
        except KeyError as error:
            sys.exit(f"sram_power: FAIL, no activity of {error}")
        if abs(men - wen - ren) > 0.005:
            sys.exit(f"sram_power: FAIL, {macro}: enable duty {men:.4f} is not write {wen:.4f} plus read {ren:.4f}")
        independent = 0.0
        for (m, w, r), energy in states.items():
            weight = (men if m else 1 - men) * (wen if w else 1 - wen) * (ren if r else 1 - ren)
            independent += weight * energy
        exclusive = wen * states[(True, True, False)] + ren * states[(True, False, True)]
        total += (exclusive - independent) / args.period
        print(f"{macro:34s} {wen:7.4f} {ren:7.4f} {independent / args.period:15.3f} {exclusive / args.period:14.3f}")
    print(f"clock pins of the macros: {total:+.3f} mW with each access counted once")
    estimate = signoff_total + total
    macros = signoff_macros + total
    print(f"macros {macros:.3f} mW with each access counted once, against sign-off's {signoff_macros:.3f} mW")
    print(f"total {estimate:.2f} mW with the macros so counted, against sign-off's {signoff_total:.2f} mW")
    status = 0
    if args.macro_goal is not None:
        if macros > args.macro_goal:
            print(f"FAIL macro power: {macros:.3f} mW over the goal of {args.macro_goal:g} mW")
            status = 1
        else:
            print(f"PASS macro power: {macros:.3f} mW within the goal of {args.macro_goal:g} mW")
    if args.goal is not None:
        if estimate > args.goal:
            print(f"FAIL sram power: {estimate:.2f} mW over the goal of {args.goal:g} mW")
            status = 1
        else:
            print(f"PASS sram power: {estimate:.2f} mW within the goal of {args.goal:g} mW")
    return status


if __name__ == "__main__":
    sys.exit(main())
