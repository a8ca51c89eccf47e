#!/usr/bin/env python3
# ----------------------------------------------------------------
# cell_audit.py
# Unapproved instances in a netlist or DEF
# ----------------------------------------------------------------

import argparse
import collections
import gzip
import os
import re
import sys


class AuditError(Exception):
    pass


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt", encoding="utf-8", errors="replace") as handle:
            return handle.read()
    except OSError as error:
        raise AuditError(f"cannot read {path}: {error}")


def read_list(path):
    names = set()
    for line in read_text(path).splitlines():
        line = line.split("#", 1)[0].strip()
        if line:
            names.add(line)
    if not names:
        raise AuditError(f"{path} holds no cell names")
    return names


# ----------------------------------------------------------------
# Verilog netlist
# ----------------------------------------------------------------

DECLARATION = re.compile(r"^(input|output|inout|wire|reg|tri|supply0|supply1|assign|parameter|localparam|defparam)\b")
INSTANCE = re.compile(
    r"^(?P<master>\\\S+|[A-Za-z_][\w$]*)\s*"
    r"(?:#\s*\(.*?\)\s*)?"
    r"(?P<name>\\\S+|[A-Za-z_][\w$]*)\s*(?:\[[^\]]*\]\s*)?"
    r"\((?P<pins>.*)\)$",
    re.S,
)


def verilog_instances(path):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)

    modules = {}
    current = None
    for raw in re.split(r";|\bendmodule\b", text):
        statement = " ".join(raw.split())
        if not statement:
            continue
        if statement.startswith("module "):
            match = re.match(r"module\s+(\\\S+|[A-Za-z_][\w$]*)", statement)
            if not match:
                raise AuditError(f"{path}: cannot read module header: {statement[:80]}")
            current = match.group(1)
            modules[current] = []
            continue
        if current is None:
            raise AuditError(f"{path}: statement outside a module: {statement[:80]}")
        if DECLARATION.match(statement):
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise AuditError(f"{path}: unparsed statement in {current}: {statement[:80]}")
        modules[current].append((match.group("master"), match.group("name")))
    if not modules:
        raise AuditError(f"{path}: no module found")
    return modules


def flatten(modules, top):
    masters = collections.Counter()
    where = collections.defaultdict(list)

    def visit(module, prefix, depth):
        if depth > 64:
            raise AuditError(f"hierarchy below {prefix} is too deep or recursive")
        for master, name in modules[module]:
            path = prefix + name
            if master in modules:
                visit(master, path + "/", depth + 1)
            else:
                masters[master] += 1
                if len(where[master]) < 5:
                    where[master].append(path)

    visit(top, "", 0)
    return masters, where


def netlist_masters(path, top):
    modules = verilog_instances(path)
    if top is None:
        used = {master for body in modules.values() for master, _ in body}
        roots = [name for name in modules if name not in used]
        if len(roots) != 1:
            raise AuditError(f"{path}: cannot tell the top module among {roots}; give --top")
        top = roots[0]
    if top not in modules:
        raise AuditError(f"{path}: no module {top}")
    return flatten(modules, top)


# ----------------------------------------------------------------
# DEF
# ----------------------------------------------------------------

def def_masters(path):
    text = read_text(path)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, flags=re.S | re.M)
    if not section:
        raise AuditError(f"{path}: no COMPONENTS section")
    declared = int(section.group(1))
    masters = collections.Counter()
    where = collections.defaultdict(list)
    found = 0
    for entry in section.group(2).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        match = re.match(r"-\s+(\S+)\s+(\S+)", entry)
        if not match:
            raise AuditError(f"{path}: unparsed component: {entry[:80]}")
        found += 1
        masters[match.group(2)] += 1
        if len(where[match.group(2)]) < 5:
            where[match.group(2)].append(match.group(1))
    if found != declared:
        raise AuditError(f"{path}: COMPONENTS declares {declared}, found {found}")
    return masters, where


# ----------------------------------------------------------------
# Main
# ----------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Report instances of cells that are not approved.")
    parser.add_argument("design", help="Verilog netlist (.v, .v.gz) or DEF (.def)")
    parser.add_argument("--approved", required=True, help="approved cell list")
    parser.add_argument("--library", required=True, help="all cells of the standard-cell library")
    parser.add_argument("--macro", action="append", default=[], help="a macro master that may be used")
    parser.add_argument("--top", help="top module of a netlist")
    options = parser.parse_args()

    try:
        approved = read_list(options.approved)
        library = read_list(options.library)
        if not os.path.isfile(options.design):
            raise AuditError(f"{options.design} does not exist")
        if re.search(r"\.def(\.gz)?$", options.design):
            masters, where = def_masters(options.design)
        else:
            masters, where = netlist_masters(options.design, options.top)
        if not masters:
            raise AuditError(f"{options.design}: no instances found")
    except AuditError as error:
        print(f"cell_audit: FAIL {error}", file=sys.stderr)
        return 2

    unapproved = {master: count for master, count in masters.items()
                  if master in library and master not in approved}
    unknown = {master: count for master, count in masters.items()
               if master not in library and master not in options.macro}
    total = sum(masters.values())

    print(f"cell_audit: {options.design}: {total} instances of {len(masters)} masters")
    for master, count in sorted(unapproved.items()):
        print(f"  unapproved {master}: {count}, e.g. {' '.join(where[master])}")
    for master, count in sorted(unknown.items()):
        print(f"  unknown master {master}: {count}, e.g. {' '.join(where[master])}")
    if unapproved or unknown:
        print(f"cell_audit: FAIL {sum(unapproved.values())} unapproved and "
              f"{sum(unknown.values())} unknown instances")
        return 1
    print("cell_audit: PASS 0 unapproved instances")
    return 0


if __name__ == "__main__":
    sys.exit(main())
