#!/usr/bin/env python3
# ----------------------------------------------------------------
# power_sheet.py
# Chip planning power: floor per cycle and energy per symbol
# ----------------------------------------------------------------

import argparse
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from sram_power import clock_energies, read_duties  # noqa: E402

CLASSES = [
    ("clock network", "clock_power_mw"),
    ("sequential", "sequential_power_mw"),
    ("combinational", "combinational_power_mw"),
    ("macros, sign-off", "macro_power_mw"),
]


def figures(path):
    try:
        return json.load(open(path))["figures"]
    except (OSError, KeyError, ValueError) as error:
        sys.exit(f"power_sheet: FAIL, {path}: {error}")


def per_access_macros(liberty, activity, report, period):
    """Sign-off's macro figure with each access's clock-pin energy counted once."""
    states = {}
    for condition, energy in clock_energies(liberty, "A_CLK").items():
        levels = {term.strip().lstrip("!"): not term.strip().startswith("!") for term in condition.split("&")}
        states[(levels["A_MEN"], levels["A_WEN"], levels["A_REN"])] = energy
    if len(states) != 8:
        sys.exit(f"power_sheet: FAIL, {len(states)} of the 8 states of A_CLK read")
    duties = read_duties(activity)
    macros = sorted({key.rsplit(".", 1)[0] for key in duties if key.endswith(".A_MEN")})
    if not macros:
        sys.exit(f"power_sheet: FAIL, no SRAM enable in {activity}")
    correction = 0.0
    for macro in macros:
        men, wen, ren = (duties[f"{macro}.{pin}"] for pin in ("A_MEN", "A_WEN", "A_REN"))
        independent = sum((men if m else 1 - men) * (wen if w else 1 - wen) * (ren if r else 1 - ren) * energy
                          for (m, w, r), energy in states.items())
        exclusive = wen * states[(True, True, False)] + ren * states[(True, False, True)]
        correction += (exclusive - independent) / period
    return figures(report)["macro_power_mw"] + correction


def main():
    parser = argparse.ArgumentParser(description="floor per cycle and energy per symbol of each power class")
    parser.add_argument("--liberty", required=True, help="SRAM Liberty of the power corner")
    parser.add_argument("--period", type=float, required=True, help="clock period in ns")
    parser.add_argument("--workload", required=True, help="sign-off folder of the workload run")
    parser.add_argument("--idle", required=True, help="sign-off folder of the idle window")
    parser.add_argument("--symbols", type=int, required=True, help="symbols of the workload run")
    args = parser.parse_args()

    work, idle = figures(f"{args.workload}/report.json"), figures(f"{args.idle}/report.json")
    run_ns = work["workload_ns"]
    rows = [(name, work[key], idle[key]) for name, key in CLASSES]
    rows.append(("macros, per access",
                 per_access_macros(args.liberty, f"{args.workload}/activity/activity.tcl",
                                   f"{args.workload}/report.json", args.period),
                 per_access_macros(args.liberty, f"{args.idle}/activity/activity.tcl",
                                   f"{args.idle}/report.json", args.period)))
    print(f"workload {run_ns / 1e3:.1f} us with {args.symbols} symbols; idle window {idle['workload_ns'] / 1e3:.1f} us; "
          f"clk {args.period} ns")
    print(f"{'class':20s} {'workload mW':>12s} {'floor mW':>9s} {'floor pJ/cycle':>15s} {'nJ/symbol':>10s}")
    for name, busy, floor in rows:
        energy = (busy - floor) * run_ns / args.symbols / 1e3
        print(f"{name:20s} {busy:12.3f} {floor:9.3f} {floor * args.period:15.2f} {energy:10.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
