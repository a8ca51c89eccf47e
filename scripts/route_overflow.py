#!/usr/bin/env python3
# ----------------------------------------------------------------
# route_overflow.py
# Global route overflow from a congestion report
# ----------------------------------------------------------------

import argparse
import collections
import re
import sys

ENTRY = re.compile(
    r"violation type:\s*(?P<kind>\w+) congestion\s*\n"
    r"\s*srcs:[^\n]*\n"
    r"\s*comment: capacity:(?P<capacity>\d+) usage:(?P<usage>\d+) congestion:(?P<over>\d+)\s*\n"
    r"\s*bbox = \((?P<x>[\d.]+), (?P<y>[\d.]+)\)"
)


def main():
    parser = argparse.ArgumentParser(description="Overflow left by global routing")
    parser.add_argument("report", help="congestion report of the last global route")
    parser.add_argument("--max", type=int, required=True, help="tracks of overflow allowed")
    args = parser.parse_args()

    try:
        with open(args.report, encoding="utf-8") as handle:
            text = handle.read()
    except OSError as error:
        print(f"FAIL overflow: cannot read the report: {error}")
        return 1

    entries = [match.groupdict() for match in ENTRY.finditer(text)]
    if text.count("violation type") != len(entries):
        print(f"FAIL overflow: {text.count('violation type') - len(entries)} report entries could not be read")
        return 1

    tracks = sum(int(entry["over"]) for entry in entries)
    places = collections.Counter(
        (entry["kind"], int(float(entry["x"]) // 100 * 100), int(float(entry["y"]) // 100 * 100))
        for entry in entries)
    verdict = "PASS" if tracks <= args.max else "FAIL"
    print(f"{verdict} global route overflow {tracks} tracks on {len(entries)} gcell edges (limit {args.max})")
    for (kind, x, y), count in places.most_common(8):
        print(f"INFO {count} {kind.lower()} edges near ({x}, {y}) um")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
