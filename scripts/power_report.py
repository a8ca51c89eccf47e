#!/usr/bin/env python3
# ----------------------------------------------------------------
# power_report.py
# Sign-off power by class, cell kind and unit
# ----------------------------------------------------------------

import argparse
import collections
import csv
import json
import re
import sys

CLASSES = [
    ("clock network", "clock_power_mw"),
    ("sequential", "sequential_power_mw"),
    ("combinational", "combinational_power_mw"),
    ("macros", "macro_power_mw"),
    ("total", "power_mw"),
]

# Cell kinds by instance name first, then by cell
CLOCK_NAMES = re.compile(r"^(clkbuf_|clk_|reg_clk_)")


def cell_kind(instance, cell):
    if cell.startswith("RM_"):
        return "macros"
    if cell.startswith("sg13g2_slgcp"):
        return "clock gates"
    if CLOCK_NAMES.match(instance):
        return "clock buffers" if "dlygate" not in cell else "clock delay cells"
    if cell.startswith("sg13g2_sdf") or cell.startswith("sg13g2_df"):
        return "flops"
    if instance.startswith("hold"):
        return "hold buffers"
    if cell.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")):
        return "physical"
    return "logic"


# Unit of a named flop or gate: the first two levels of its instance name
def unit_of(instance):
    parts = re.sub(r"\$.*", "", instance).split(".")
    if len(parts) < 2:
        return None
    return ".".join(parts[:2]) if len(parts) > 2 else parts[0]


def read_run(report_path, instances_path):
    with open(report_path) as handle:
        figures = json.load(handle)["figures"]
    missing = [key for _, key in CLASSES if key not in figures]
    if missing:
        raise ValueError(f"{report_path} lacks {', '.join(missing)}")
    kinds = collections.defaultdict(lambda: [0, 0.0])
    units = collections.defaultdict(lambda: [0, 0.0])
    with open(instances_path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for field in ("instance", "cell", "total_w"):
            if field not in (reader.fieldnames or []):
                raise ValueError(f"{instances_path} has no column {field}")
        for row in reader:
            milliwatts = float(row["total_w"]) * 1e3
            kind = cell_kind(row["instance"], row["cell"])
            kinds[kind][0] += 1
            kinds[kind][1] += milliwatts
            if kind == "flops":
                unit = unit_of(row["instance"])
                if unit:
                    units[unit][0] += 1
                    units[unit][1] += milliwatts
    if not kinds:
        raise ValueError(f"{instances_path} holds no instance")
    return figures, kinds, units


def table(title, header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    print(title)
    print()
    line = "  ".join("=" * width for width in widths)
    print(line)
    print("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)))
    print(line)
    for row in rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    print(line)
    print()


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by class, cell kind and unit.")
    parser.add_argument("--run", nargs=3, action="append", required=True, metavar=("NAME", "REPORT", "INSTANCES"),
                        help="a run's name, its report.json and its power/instances.tsv")
    parser.add_argument("--units", type=int, default=20, help="units to list, by power of the first run")
    options = parser.parse_args()

    try:
        runs = [(name, *read_run(report, instances)) for name, report, instances in options.run]
    except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"power_report: FAIL {error}", file=sys.stderr)
        return 1

    names = [name for name, *_ in runs]
    table("Power by class (mW), as sign-off reports it", ["class"] + names,
          [[label] + [f"{figures[key]:.3f}" for _, figures, _, _ in runs] for label, key in CLASSES])

    kinds = sorted({kind for _, _, run_kinds, _ in runs for kind in run_kinds},
                   key=lambda kind: -runs[0][2].get(kind, [0, 0.0])[1])
    rows = []
    for kind in kinds:
        row = [kind]
        for _, _, run_kinds, _ in runs:
            count, milliwatts = run_kinds.get(kind, [0, 0.0])
            row += [count, f"{milliwatts:.3f}"]
        rows.append(row)
    header = ["cell kind"] + [f"{label} {name}" for name in names for label in ("cells", "mW")]
    table("Power by cell kind", header, rows)

    units = sorted({unit for _, _, _, run_units in runs for unit in run_units},
                   key=lambda unit: -runs[0][3].get(unit, [0, 0.0])[1])[:options.units]
    rows = []
    for unit in units:
        row = [unit]
        for _, _, _, run_units in runs:
            count, milliwatts = run_units.get(unit, [0, 0.0])
            per_flop = f"{milliwatts / count * 1e3:.2f}" if count else "-"
            row += [count, f"{milliwatts:.3f}", per_flop]
        rows.append(row)
    header = ["unit"] + [f"{label} {name}" for name in names for label in ("flops", "mW", "uW/flop")]
    table("Flop power by unit", header, rows)
    return 0


if __name__ == "__main__":
    sys.exit(main())
