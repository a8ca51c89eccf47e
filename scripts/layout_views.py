#!/usr/bin/env python3
# ----------------------------------------------------------------
# layout_views.py
# Cell sizes from LEF and components from DEF
# ----------------------------------------------------------------

import re


class LayoutError(Exception):
    pass


def read_text(path):
    try:
        with open(path, encoding="utf-8", errors="replace") as handle:
            return handle.read()
    except OSError as error:
        raise LayoutError(f"cannot read {path}: {error}")


def lef_macros(paths):
    """Size and class of every LEF macro, in um."""
    macros = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([A-Z]+)(?:\s+([A-Z_]+))?", body, re.M)
            if not size or not kind:
                raise LayoutError(f"{path}: macro {name} has no SIZE or CLASS")
            macros[name] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1),
                "subclass": kind.group(2) or "",
            }
    if not macros:
        raise LayoutError("no LEF macro was read")
    return macros


def lef_sites(paths):
    """Size of every LEF site, in um."""
    sites = {}
    for path in paths:
        for match in re.finditer(r"^\s*SITE\s+(\S+)\s*$(.*?)^\s*END\s+\1\b", read_text(path), re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sites


def def_layout(path):
    """Units, die and core boxes, and the components of a DEF."""
    text = read_text(path)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not units or not die or not section:
        raise LayoutError(f"{path}: UNITS, DIEAREA or COMPONENTS missing")
    scale = float(units.group(1))

    components = []
    for entry in section.group(2).split(";"):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        fields = entry.split()
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        components.append({
            "name": fields[1].replace("\\", ""),
            "master": fields[2],
            "placed": bool(placed),
        })
    if len(components) != int(section.group(1)):
        raise LayoutError(f"{path}: {len(components)} components read, {section.group(1)} declared")

    rows = []
    for match in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)",
                             text, re.M):
        site, x, y, count, step = match.groups()
        rows.append((site, int(x) / scale, int(y) / scale, int(count) * int(step) / scale))
    if not rows:
        raise LayoutError(f"{path}: no ROW statements")
    box = [int(value) / scale for value in die.groups()]
    return {"scale": scale, "die": box, "rows": rows, "components": components}


def core_box(layout, sites):
    """Box around all rows, in um."""
    x0 = y0 = float("inf")
    x1 = y1 = float("-inf")
    for site, x, y, width in layout["rows"]:
        if site not in sites:
            raise LayoutError(f"row site {site} is in no LEF")
        x0, y0 = min(x0, x), min(y0, y)
        x1, y1 = max(x1, x + width), max(y1, y + sites[site][1])
    return x0, y0, x1, y1
