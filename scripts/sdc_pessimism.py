#!/usr/bin/env python3
# ----------------------------------------------------------------
# sdc_pessimism.py
# Stand-alone constraints against the block's at each port
# ----------------------------------------------------------------

import argparse
import sys

COLUMNS = ["port", "direction", "side", "slack"]
SIDES = {"max": "setup", "min": "hold"}

# Port delays of the stand-alone views are written to 1 ps
ROUNDING_PS = 1.0


class CheckError(Exception):
    pass


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise CheckError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS) or fields[2] not in SIDES or fields[1] not in ("input", "output"):
                raise CheckError(f"{path}:{number}: cannot read {line.strip()!r}")
            key = (fields[0], fields[1], fields[2])
            if key in slacks:
                raise CheckError(f"{path}:{number}: {key} given twice")
            try:
                slacks[key] = float(fields[3])
            except ValueError:
                raise CheckError(f"{path}:{number}: cannot read {line.strip()!r}")
    if not slacks:
        raise CheckError(f"{path}: no port slacks")
    return slacks


def compare(label, block, standalone):
    """Rows of (direction, side, ports, largest pessimism, its port) and the misses."""
    misses = []
    rows = {}
    for key in sorted(set(block) | set(standalone)):
        port, direction, side = key
        if key not in block or key not in standalone:
            where = "the block's constraints" if key not in block else "the stand-alone view"
            misses.append(f"{label} {port} {SIDES[side]}: not timed by {where}")
            continue
        # Positive where the stand-alone view leaves less slack than the block
        difference = (block[key] - standalone[key]) * 1000.0
        row = rows.setdefault((direction, side), {"count": 0, "most": None, "port": "", "least": None})
        row["count"] += 1
        if row["most"] is None or difference > row["most"]:
            row["most"], row["port"] = difference, port
        if row["least"] is None or difference < row["least"]:
            row["least"] = difference
        if difference < -ROUNDING_PS:
            misses.append(f"{label} {port} {SIDES[side]}: stand-alone slack {standalone[key]:.3f} ns is "
                          f"{-difference:.0f} ps more optimistic than the block's {block[key]:.3f} ns")
        elif direction == "input" and difference > ROUNDING_PS:
            misses.append(f"{label} {port} {SIDES[side]}: input timed {difference:.0f} ps apart from the block")
    return rows, misses


def main():
    parser = argparse.ArgumentParser(description="Compare the port slacks of the stand-alone views with the block's.")
    parser.add_argument("--case", nargs=4, action="append", required=True,
                        metavar=("MODE", "CORNER", "BLOCK", "STANDALONE"),
                        help="mode, corner and the port slack reports of port_slacks.tcl")
    options = parser.parse_args()

    lines = [
        "Difference at each port: the block's worst slack less that of the stand-alone view, in ps.",
        "Positive is pessimism of the stand-alone view. An optimistic port beyond the rounding of",
        f"{ROUNDING_PS:g} ps, an input that differs by more, or a port timed by one side only fails.",
        "",
        f"{'mode':<6} {'corner':<6} {'ports':<7} {'check':<6} {'count':>5} {'least':>7} {'largest':>8}  port",
    ]
    failed = []
    summary = []
    try:
        for mode, corner, block_path, standalone_path in options.case:
            label = f"{mode} {corner}"
            rows, misses = compare(label, read_slacks(block_path), read_slacks(standalone_path))
            for (direction, side), row in sorted(rows.items()):
                lines.append(f"{mode:<6} {corner:<6} {direction + 's':<7} {SIDES[side]:<6} {row['count']:>5} "
                             f"{row['least']:>+7.0f} {row['most']:>+8.0f}  {row['port']}")
            outputs = [row["most"] for (direction, _), row in rows.items() if direction == "output"]
            summary.append(f"{mode} {corner}: largest output pessimism {max(outputs):+.0f} ps" if outputs
                           else f"{mode} {corner}: no output timed")
            if not outputs:
                misses.append(f"{label}: no output timed")
            failed += misses
    except (OSError, CheckError) as error:
        lines.append(f"sdc_pessimism: ERROR {error}")
        print("\n".join(lines))
        return 2

    lines.append("")
    lines += summary
    lines += [f"  miss {text}" for text in failed]
    lines.append("")
    lines.append(f"sdc_pessimism: {'PASS' if not failed else f'FAIL, {len(failed)} ports'}")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
