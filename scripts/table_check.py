#!/usr/bin/env python3
# ----------------------------------------------------------------
# table_check.py
# Carrier tables against the standard's typed figures
# ----------------------------------------------------------------

import argparse
import importlib.util
import re
import sys
import zlib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# exit status
PASSED = 0
DIFFERENT = 1
NOT_RUN = 2

# ----------------------------------------------------------------
# Figures
# ----------------------------------------------------------------

# Figures of the transcription, from the DVB-T2 standard (ETSI EN 302 755)
# tables as carried by GNU Radio's gr-dtv pilot generator. Each set is held
# to its entries, sum, sum of squares and the CRC-32 of its sorted indices
# in decimal joined by commas. They are typed here and must never be taken
# from the generator or its outputs.
EMPTY = (0, 0, 0, 0x00000000)

PATTERNS = ("PP1", "PP2", "PP3", "PP4", "PP5", "PP6", "PP7", "PP8")

CONTINUAL_FIGURES = {
    0: (45, 122286, 483586846, 0x723DCAB0),
    1: (46, 120546, 487397430, 0xE6C37FAF),
    2: (43, 124282, 512277032, 0xCC532C4D),
    3: (46, 118320, 484236162, 0x402D6C13),
    4: (46, 131861, 543301855, 0xC3D6C25B),
    5: EMPTY,
    6: (53, 154596, 673525280, 0x2D0F0879),
    7: (47, 142934, 615264278, 0x881FF535),
}

EXTENDED_FIGURES = {
    0: EMPTY,
    1: (4, 27434, 188159374, 0xB47B7E8C),
    2: (2, 13689, 93695561, 0xFB9C9EC5),
    3: (2, 13689, 93695561, 0xFB9C9EC5),
    4: EMPTY,
    5: EMPTY,
    6: (5, 34307, 235398623, 0x9FD4FCF5),
    7: (5, 34307, 235398623, 0x9FD4FCF5),
}

RESERVED_DATA_FIGURES = (72, 270855, 1296890961, 0x51C0A081)
RESERVED_P2_FIGURES   = (72, 251741, 1334014545, 0xF8F080B9)

# PN chips as text of '0' and '1' in chip order
PN_CHIPS       = 2624
PN_TABLE       = 257
PN_CRC_ALL     = 0x387B56B4
PN_CRC_TABLE   = 0xA47FB972
PN_FIRST_CHIPS = "01001101110000101010111101111011"

# set keys, labels and figures in report order
SETS = []
for code, pattern in enumerate(PATTERNS):
    SETS.append((("normal", code), f"{pattern} continual, normal", CONTINUAL_FIGURES[code]))
    SETS.append((("extended", code), f"{pattern} extended additions", EXTENDED_FIGURES[code]))
SETS.append((("data",), "reserved, data symbols", RESERVED_DATA_FIGURES))
SETS.append((("p2",), "reserved, P2 symbols", RESERVED_P2_FIGURES))


class NotRun(Exception):
    pass


def figures(values):
    ordered = sorted(values)
    text = ",".join(str(value) for value in ordered).encode("ascii")
    return len(ordered), sum(ordered), sum(value * value for value in ordered), zlib.crc32(text)


def figure_text(numbers):
    entries, total, squares, crc = numbers
    return f"{entries:3d} {total:7d} {squares:11d} {crc:08X}"


def chip_text(chips):
    return "".join(str(chip) for chip in chips)


def crc_text(text):
    return f"CRC-32 {zlib.crc32(text.encode('ascii')):08X} over {len(text)} chips"


# ----------------------------------------------------------------
# RTL package
# ----------------------------------------------------------------

INT_LINE    = re.compile(r"localparam int (\w+)\s*=\s*(\d+);")
ARRAY_OPEN  = re.compile(r"localparam logic \[(\d+):0\] (\w+) \[0:(\d+)\] = '\{(.*)")
BITS_LINE   = re.compile(r"localparam logic \[PN_LENGTH-1:0\] PN_BITS = (\d+)'b([01]+);")
HEX_LINE    = re.compile(r"localparam logic \[(\d+):0\] (\w+) = (\d+)'h([0-9a-fA-F]+);")
ARRAY_ENTRY = re.compile(r"(\d+)'d(\d+)")


def array_values(path, name, width, last, text):
    body = text.strip()
    if not body.endswith("};"):
        raise NotRun(f"{path}: {name} is not closed")
    values = []
    for token in body[:-2].split(","):
        match = ARRAY_ENTRY.fullmatch(token.strip())
        if not match or int(match.group(1)) != width:
            raise NotRun(f"{path}: {name}: unparsed entry '{token.strip()}'")
        value = int(match.group(2))
        if value >= 1 << width:
            raise NotRun(f"{path}: {name}: entry {value} wider than {width} bits")
        values.append(value)
    if len(values) != last + 1:
        raise NotRun(f"{path}: {name} declares {last + 1} entries and holds {len(values)}")
    return values


def read_package(path):
    if not path.is_file():
        raise NotRun(f"no file {path}")
    lines = path.read_text().splitlines()
    ints, arrays, bits = {}, {}, None
    index = 0
    while index < len(lines):
        number, line = index + 1, lines[index].strip()
        index += 1
        if not line or line.startswith("//") or line in ("package fb_tables_pkg;", "endpackage"):
            continue
        match = INT_LINE.fullmatch(line)
        if match:
            ints[match.group(1)] = int(match.group(2))
            continue
        match = ARRAY_OPEN.fullmatch(line)
        if match:
            width, name, last = int(match.group(1)) + 1, match.group(2), int(match.group(3))
            text = match.group(4)
            while not text.rstrip().endswith("};"):
                if index >= len(lines):
                    raise NotRun(f"{path}:{number}: {name} is not closed")
                text += lines[index]
                index += 1
            arrays[name] = array_values(path, name, width, last, text)
            continue
        match = BITS_LINE.fullmatch(line)
        if match:
            if int(match.group(1)) != len(match.group(2)):
                raise NotRun(f"{path}:{number}: PN_BITS is {match.group(1)} bits wide and holds {len(match.group(2))}")
            bits = match.group(2)
            continue
        if HEX_LINE.fullmatch(line):
            continue
        raise NotRun(f"{path}:{number}: unexpected line: {line}")

    wanted_ints = ("CP_TOTAL", "RC_TOTAL", "RC_DATA_COUNT", "RC_P2_COUNT", "PN_LENGTH")
    wanted_arrays = ("CP_TABLE", "CP_FIRST", "CP_COUNT_NORMAL", "CP_COUNT_EXTENDED", "RC_TABLE")
    missing = [name for name in wanted_ints if name not in ints]
    missing += [name for name in wanted_arrays if name not in arrays]
    missing += [] if bits is not None else ["PN_BITS"]
    if missing:
        raise NotRun(f"{path}: no {', '.join(missing)}")
    for name in ("CP_FIRST", "CP_COUNT_NORMAL", "CP_COUNT_EXTENDED"):
        if len(arrays[name]) != len(PATTERNS):
            raise NotRun(f"{path}: {name} holds {len(arrays[name])} entries, not {len(PATTERNS)}")

    # sets by pattern code
    table = arrays["CP_TABLE"]
    sets = {}
    for code in range(len(PATTERNS)):
        first = arrays["CP_FIRST"][code]
        normal = arrays["CP_COUNT_NORMAL"][code]
        extended = arrays["CP_COUNT_EXTENDED"][code]
        sets[("normal", code)] = table[first:first + normal]
        sets[("extended", code)] = table[first + normal:first + extended]

    # reserved carriers, data part then P2 part
    reserved = arrays["RC_TABLE"]
    data_count = ints["RC_DATA_COUNT"]
    p2_part = reserved[data_count:]
    sets[("data",)] = reserved[:data_count]
    sets[("p2",)] = p2_part
    chips = [int(bit) for bit in reversed(bits)]
    return {"sets": sets, "ints": ints, "arrays": arrays, "p2_part": p2_part, "chips": chips}


def package_layout(package):
    ints, arrays = package["ints"], package["arrays"]
    problems = []
    running = 0
    for code, pattern in enumerate(PATTERNS):
        first = arrays["CP_FIRST"][code]
        normal = arrays["CP_COUNT_NORMAL"][code]
        extended = arrays["CP_COUNT_EXTENDED"][code]
        if first != running:
            problems.append(f"{pattern} starts at {first}, not {running}")
        if extended < normal:
            problems.append(f"{pattern} extended count {extended} below normal count {normal}")
        running = first + max(normal, extended)
    if running != len(arrays["CP_TABLE"]) or ints["CP_TOTAL"] != len(arrays["CP_TABLE"]):
        problems.append(f"CP_TABLE holds {len(arrays['CP_TABLE'])}, CP_TOTAL {ints['CP_TOTAL']}, "
                        f"sets end at {running}")
    if ints["RC_TOTAL"] != len(arrays["RC_TABLE"]) \
            or ints["RC_DATA_COUNT"] + ints["RC_P2_COUNT"] != ints["RC_TOTAL"]:
        problems.append(f"RC_TABLE holds {len(arrays['RC_TABLE'])}, RC_TOTAL {ints['RC_TOTAL']}, "
                        f"RC_DATA_COUNT {ints['RC_DATA_COUNT']}, RC_P2_COUNT {ints['RC_P2_COUNT']}")
    if ints["PN_LENGTH"] != len(package["chips"]):
        problems.append(f"PN_LENGTH {ints['PN_LENGTH']}, PN_BITS {len(package['chips'])} bits")
    return "; ".join(problems) if problems else "consistent"


def p2_order(package):
    carriers = package["p2_part"]
    return all(left < right for left, right in zip(carriers, carriers[1:]))


# ----------------------------------------------------------------
# Model tables and generator
# ----------------------------------------------------------------

def load_module(path, name):
    if not path.is_file():
        raise NotRun(f"no file {path}")
    spec = importlib.util.spec_from_file_location(name, path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def integer_list(path, name, value):
    if not isinstance(value, list) or not all(type(entry) is int for entry in value):
        raise NotRun(f"{path}: {name} is not a list of integers")
    return value


def read_model(path):
    module = load_module(path, "tables_under_check")
    for name in ("CONTINUAL", "CONTINUAL_EXTENDED", "RESERVED_DATA", "RESERVED_P2", "PN"):
        if not hasattr(module, name):
            raise NotRun(f"{path}: no {name}")
    sets = {}
    for kind, name in (("normal", "CONTINUAL"), ("extended", "CONTINUAL_EXTENDED")):
        lists = getattr(module, name)
        if not isinstance(lists, list) or len(lists) != len(PATTERNS):
            raise NotRun(f"{path}: {name} is not a list of {len(PATTERNS)} sets")
        for code, values in enumerate(lists):
            sets[(kind, code)] = integer_list(path, f"{name}[{code}]", values)
    sets[("data",)] = integer_list(path, "RESERVED_DATA", module.RESERVED_DATA)
    sets[("p2",)] = integer_list(path, "RESERVED_P2", module.RESERVED_P2)
    chips = integer_list(path, "PN", module.PN)
    if any(chip not in (0, 1) for chip in chips):
        raise NotRun(f"{path}: PN holds a value other than 0 and 1")
    return {"sets": sets, "chips": chips}


def read_generator(path):
    module = load_module(path, "gen_tables_under_check")
    if not isinstance(getattr(module, "PN_HEX", None), str):
        raise NotRun(f"{path}: no PN_HEX string")
    chips = []
    for digit in module.PN_HEX:
        if digit not in "0123456789abcdefABCDEF":
            raise NotRun(f"{path}: PN_HEX holds '{digit}'")
        value = int(digit, 16)
        chips.extend((value >> shift) & 1 for shift in (3, 2, 1, 0))
    return {"chips": chips}


# ----------------------------------------------------------------
# Report
# ----------------------------------------------------------------

class Report:
    def __init__(self):
        self.total = 0
        self.failed = 0
        self.not_run = 0

    def line(self, label, wanted, found_function):
        self.total += 1
        try:
            found = found_function()
        except NotRun as error:
            found = f"cannot run: {error}"
            self.not_run += 1
        except Exception as error:
            found = f"cannot run: {type(error).__name__}: {error}"
            self.not_run += 1
        if isinstance(found, tuple):
            found, wanted = found
        verdict = "PASS" if found == wanted else "FAIL"
        if verdict == "FAIL":
            self.failed += 1
        print(f"{verdict} {label:<38} found {found:<34} wanted {wanted}")


def loaded(function, *arguments):
    try:
        tables = function(*arguments)
    except Exception as error:
        failure = error

        def missing():
            raise failure
        return missing
    return lambda: tables


def set_lines(report, source, tables):
    for key, label, wanted in SETS:
        report.line(f"{source} {label}", figure_text(wanted),
                    lambda key=key: figure_text(figures(tables()["sets"][key])))

    def order():
        unsorted = [label for key, label, _ in SETS
                    if any(left >= right for left, right in zip(tables()["sets"][key], tables()["sets"][key][1:]))]
        return ", ".join(unsorted) if unsorted else "all ascending"

    report.line(f"{source} sets in ascending order", "all ascending", order)


def pn_lines(report, source, tables, count, crc):
    wanted = f"CRC-32 {crc:08X} over {count} chips"
    report.line(f"{source} PN chips 0-{count - 1}", wanted, lambda: crc_text(chip_text(tables()["chips"])))
    report.line(f"{source} PN chips 0-31", PN_FIRST_CHIPS, lambda: chip_text(tables()["chips"][:32]))


def main():
    parser = argparse.ArgumentParser(description="Check the carrier tables against the standard's figures")
    parser.add_argument("--root", type=Path, default=ROOT, help="repository root or a copy of it")
    args = parser.parse_args()
    root = args.root.resolve()
    print(f"tables under {root}")
    print("set figures: entries, sum, sum of squares, CRC-32")

    report = Report()

    # RTL package
    package = loaded(read_package, root / "rtl" / "fb_tables_pkg.sv")
    report.line("rtl table layout", "consistent", lambda: package_layout(package()))
    set_lines(report, "rtl", package)
    report.line("rtl P2 part ascending by carrier", "ascending",
                lambda: "ascending" if p2_order(package()) else "out of order")
    pn_lines(report, "rtl", package, PN_TABLE, PN_CRC_TABLE)

    # model tables
    model = loaded(read_model, root / "model" / "tables.py")
    set_lines(report, "model", model)
    pn_lines(report, "model", model, PN_TABLE, PN_CRC_TABLE)

    # generator's full sequence
    generator = loaded(read_generator, root / "scripts" / "gen_tables.py")
    report.line(f"generator PN chips 0-{PN_CHIPS - 1}", f"CRC-32 {PN_CRC_ALL:08X} over {PN_CHIPS} chips",
                lambda: crc_text(chip_text(generator()["chips"])))

    if report.failed:
        print(f"table check: FAIL ({report.failed} of {report.total})")
        return NOT_RUN if report.not_run else DIFFERENT
    print("table check: PASS")
    return PASSED


if __name__ == "__main__":
    sys.exit(main())
