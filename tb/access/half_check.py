#!/usr/bin/env python3
# ----------------------------------------------------------------
# half_check.py
# Macro enables against the wrapper's accesses
# ----------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

PASSED = 0
DIFFERENT = 1
NOT_RUN = 2

SRAMS = [f"u_buffer_{buffer}.u_sram_{index}" for buffer in "ab" for index in range(4)]
LINE = re.compile(r"^(\S+) (\d+) (\d+) (\d+) (\d+) (\d+) (\d+)$")


class NotRun(Exception):
    pass


def read_halves(path):
    """Reads, per SRAM, the wrapper's (reads, writes) and those of macros 0 and 1."""
    if not path.is_file():
        raise NotRun(f"no count file {path}")
    counts = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = LINE.match(line)
        if not match:
            raise NotRun(f"{path}:{number}: unparsed line: {line}")
        names = [name for name in SRAMS if f".{name}." in match[1]]
        if len(names) != 1:
            raise NotRun(f"no SRAM of the buffers in {match[1]}")
        if names[0] in counts:
            raise NotRun(f"second line for {names[0]}")
        values = [int(value) for value in match.groups()[1:]]
        counts[names[0]] = (values[0:2], values[2:4], values[4:6])
    missing = [name for name in SRAMS if name not in counts]
    if missing:
        raise NotRun(f"no counts of {', '.join(missing)} in {path}")
    return counts


def read_pins(path):
    if not path.is_file():
        raise NotRun(f"no count file {path}")
    for line in path.read_text().splitlines():
        words = line.split()
        if words and words[0] == "pins":
            if len(words) != 3 or not all(word.isdigit() for word in words[1:]):
                raise NotRun(f"unparsed line: {line}")
            return [int(words[1]), int(words[2])]
    raise NotRun(f"no pins line in {path}")


def main():
    parser = argparse.ArgumentParser(description="Check that each wrapper's two macros take exactly its accesses")
    parser.add_argument("--halves", type=Path, required=True, help="counts written by half_counts.sv")
    parser.add_argument("--counts", type=Path, required=True, help="counts written by the access monitor")
    args = parser.parse_args()

    try:
        counts = read_halves(args.halves)
        pins = read_pins(args.counts)
    except NotRun as error:
        print(f"half_check: cannot run: {error}")
        print("0 passed, 1 failed")
        return NOT_RUN

    passed = 0
    failed = 0
    total = [0, 0]
    print(f"{'SRAM':20s} {'reads':>9s} {'writes':>9s} {'macro 0':>19s} {'macro 1':>19s}")
    for name in SRAMS:
        wrapper, low, high = counts[name]
        total = [total[k] + wrapper[k] for k in (0, 1)]
        print(f"{name:20s} {wrapper[0]:9d} {wrapper[1]:9d} {low[0]:9d} {low[1]:9d} {high[0]:9d} {high[1]:9d}")
        if [low[k] + high[k] for k in (0, 1)] == wrapper:
            passed += 1
        else:
            failed += 1
            print(f"FAIL {name}: macro enables with A_WEN low and high {low} and {high} do not add up to the "
                  f"wrapper's {wrapper}")
    if total == pins:
        passed += 1
    else:
        failed += 1
        print(f"FAIL wrapper accesses (reads, writes) {total}, access monitor's pins {pins}")
    print(f"half_check: {'PASS' if failed == 0 else 'FAIL'}")
    print(f"{passed} passed, {failed} failed")
    return PASSED if failed == 0 else DIFFERENT


if __name__ == "__main__":
    sys.exit(main())
