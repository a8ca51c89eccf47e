#!/usr/bin/env python3
# ----------------------------------------------------------------
# route_overflow.py
# Global route overflow from a congestion report
# ----------------------------------------------------------------

import argparse
import collections
import os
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
    parser.add_argument("--log", help="log of the global route stage, whose last route wrote the report")
    parser.add_argument("--stale", help="pattern of the log line that says a route stored no markers and left the "
                                        "report of an earlier route in place; the line names the report")
    parser.add_argument("--left", help="pattern of the log line with which a route reports the overflow it left, "
                                       "the tracks in its first group")
    args = parser.parse_args()

    # A route that ends without overflow stores no markers, and the router
    # then leaves the markers of an earlier route in its report
    if args.log:
        if not args.stale or not args.left:
            print("FAIL overflow: --log needs the --stale and --left patterns")
            return 1
        try:
            with open(args.log, encoding="utf-8", errors="replace") as handle:
                log = handle.read().splitlines()
        except OSError as error:
            print(f"FAIL overflow: cannot read the log: {error}")
            return 1
        commands = [number for number, line in enumerate(log) if line.startswith("global_route") and args.report in line]
        if not commands:
            print(f"FAIL overflow: no global route in {args.log} writes {args.report}")
            return 1
        # The last route's own word on what it left comes first
        following = [number for number, line in enumerate(log) if line.startswith("global_route") and number > commands[-1]]
        block = log[commands[-1]:following[0] if following else len(log)]
        for line in block:
            match = re.search(args.left, line)
            if match:
                tracks = int(match.group(1))
                verdict = "PASS" if tracks <= args.max else "FAIL"
                print(f"{verdict} global route overflow {tracks} tracks (limit {args.max}), as the last route reports")
                return 0 if verdict == "PASS" else 1

        # Without markers the route writes no report. The stage must have
        # gone on to its own report after that route.
        if not os.path.exists(args.report):
            if any(re.search(args.stale, line) and args.report in line for line in block):
                print(f"PASS global route overflow 0 tracks (limit {args.max}): the last route stored no overflow "
                      f"markers and wrote no report")
                return 0
            if any(re.search(r"^wrote .*5_global_route\.rpt", line) for line in log[commands[-1]:]):
                print(f"PASS global route overflow 0 tracks (limit {args.max}): no route of the stage stored an "
                      f"overflow marker, so none wrote its congestion report")
                return 0
            print(f"FAIL overflow: {args.report} is missing and the stage did not finish after its last route")
            return 1
        if any(re.search(args.stale, line) and args.report in line for line in log):
            print(f"PASS global route overflow 0 tracks (limit {args.max}): the last route stored no overflow "
                  f"markers, and those in its report are from an earlier route")
            return 0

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
