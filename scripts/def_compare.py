#!/usr/bin/env python3
# ----------------------------------------------------------------
# def_compare.py
# Two DEF files of one layout compared line by line
# ----------------------------------------------------------------

import argparse
import itertools
import sys


def main():
    parser = argparse.ArgumentParser(description="Compare two DEF files; equal only if every line is.")
    parser.add_argument("reference")
    parser.add_argument("layout")
    options = parser.parse_args()

    try:
        with open(options.reference, encoding="utf-8") as first, open(options.layout, encoding="utf-8") as second:
            reference = first.read().splitlines()
            layout = second.read().splitlines()
    except OSError as error:
        print(f"def_compare: FAIL {error}")
        return 2
    if not any(line.startswith("DESIGN ") for line in reference):
        print(f"def_compare: FAIL {options.reference} holds no DESIGN line")
        return 2

    differences = [(number, a, b) for number, (a, b) in
                   enumerate(itertools.zip_longest(reference, layout, fillvalue="<end of file>"), 1) if a != b]
    if not differences:
        print(f"def_compare: PASS {len(layout)} lines equal")
        return 0
    number, a, b = differences[0]
    print(f"def_compare: FAIL {len(differences)} lines differ, first at line {number}:")
    print(f"  reference: {a[:120]}")
    print(f"  layout:    {b[:120]}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
