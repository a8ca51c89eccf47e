#!/usr/bin/env python3
# ----------------------------------------------------------------
# make_map_cases.py
# Writes the vector files of the carrier map runs
# ----------------------------------------------------------------

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import tarvos_model as model  # noqa: E402
from make_cases import CASES, DEFAULT_PROFILE, Case, control, final_counters, program  # noqa: E402
from tarvos_model import CONTROL, FRAME, TR  # noqa: E402

GENERATOR = "model/make_map_cases.py"
REQUESTS_AHEAD = 14      # the pending count of requests is limited to 15
K_MAX = {0: 6816, 1: 6912}

# ----------------------------------------------------------------
# Expected carriers
# ----------------------------------------------------------------

# The values below were worked out from the standard's rules with a separate computation of
# the reference bits (x^11 + x^2 + 1, all ones at the start) and the frame PN chips, and typed
# in, so that they do not come from the model or its tables.

# first reserved carrier of a data symbol by l mod Dy, per mode and pattern
FIRST_RESERVED = {
    0: {5: [111, 135], 6: [111, 135, 159, 183], 7: [111 + 6 * step for step in range(16)]},
    1: {5: [111, 135], 6: [159, 183, 111, 135],
        7: [159, 165, 171, 177, 183, 189, 195, 201, 111, 117, 123, 129, 135, 141, 147, 153]},
}

LABELS = {
    "scattered": "scattered pilot",
    "edge": "edge pilot",
    "continual": "continual pilot",
    "p2": "P2 pilot",
    "band": "P2 pilot of the extension band",
    "miso": "P2 pilot beside a band edge",
    "partner": "P2 partner pilot",
    "reserved": "reserved carrier",
    "zero": "P2 reserved carrier with TR off, zero of class unchanged",
    "last": "last cell of an odd symbol, written unchanged",
}

# frame, symbol l, carrier k, type, I
SPOTS = {
    "map_tr_extended": [
        (0, 2, 111, "reserved", 0),
        (0, 4, 159, "reserved", 0),
        (0, 2, 96, "scattered", -1195),
        (0, 5, 6912, "edge", -1195),
        (1, 2, 171, "reserved", 0),
        (1, 17, 165, "reserved", 0),
        (1, 9, 6912, "edge", -1195),
        (1, 9, 102, "scattered", 1195),
    ],
    "map_reference": [
        (0, 0, 0, "p2", -570),
        (0, 0, 18, "p2", -570),
        (0, 1, 21, "p2", -570),
        (0, 2, 0, "edge", -683),
        (0, 2, 36, "scattered", -683),
        (0, 2, 6816, "edge", 683),
        (1, 1, 7, "band", 570),
        (1, 1, 10, "band", 570),
        (1, 2, 0, "edge", -683),
        (1, 2, 36, "scattered", 683),
        (1, 2, 6912, "edge", 683),
    ],
    "map_group2": [
        (0, 2, 255, "continual", 1365),
        (0, 2, 744, "continual", -1365),
        (0, 2, 116, "continual", -1365),
        (0, 3, 255, "continual", 1365),
        (0, 3, 285, "scattered", 683),
        (0, 3, 9, "scattered", 683),
        (0, 2, 6, "scattered", -683),
        (0, 3, 0, "edge", 683),
        (0, 2, 0, "edge", -683),
        (1, 2, 255, "continual", -1365),
        (1, 2, 744, "continual", -1365),
        (1, 2, 116, "continual", 1365),
        (2, 2, 264, "continual", 1365),
        (2, 2, 480, "continual", 1365),
        (2, 2, 116, "continual", -1365),
        (2, 2, 48, "scattered", -1195),
        (3, 2, 264, "continual", 1365),
        (3, 2, 480, "scattered", 1195),
        (3, 3, 480, "continual", 1365),
        (3, 3, 264, "continual", 1365),
        (3, 3, 6912, "edge", -1195),
        (3, 3, 120, "scattered", -1195),
    ],
    "map_p2": [
        (0, 0, 0, "p2", -570),
        (0, 0, 3, "p2", -570),
        (0, 0, 1, "miso", -570),
        (0, 0, 106, "zero", 0),
        (0, 0, 107, "partner", -570),
        (0, 1, 109, "zero", 0),
        (0, 1, 110, "zero", 0),
        (0, 1, 6815, "miso", -570),
        (1, 0, 3, "p2", 570),
        (1, 1, 3, "p2", -570),
        (1, 0, 2, "miso", -570),
        (1, 1, 6814, "miso", -570),
        (1, 0, 106, "reserved", 0),
        (1, 1, 107, "partner", 570),
        (1, 0, 6813, "p2", 570),
        (2, 0, 1, "band", -570),
        (2, 0, 49, "miso", -570),
        (2, 1, 154, "reserved", 0),
        (2, 1, 155, "partner", 570),
        (2, 0, 6911, "band", 570),
        (3, 0, 45, "p2", -570),
        (3, 1, 47, "band", 570),
        (3, 0, 50, "miso", -570),
        (3, 1, 6863, "miso", -570),
        (3, 0, 6862, "miso", 570),
        (3, 1, 6865, "band", -570),
        (3, 0, 154, "zero", 0),
        (3, 0, 155, "partner", -570),
        (3, 1, 157, "zero", 0),
        (3, 1, 6873, "p2", 570),
    ],
    "map_pn_last": [
        (0, 253, 0, "edge", 1195),
        (0, 254, 0, "edge", -1195),
        (0, 255, 0, "edge", 1195),
        (0, 256, 0, "edge", 1195),
        (0, 256, 6816, "edge", -1195),
        (0, 255, 36, "scattered", 1195),
        (0, 256, 48, "scattered", 1195),
        (0, 254, 24, "scattered", 1195),
        (0, 253, 12, "scattered", -1195),
        (1, 0, 0, "p2", -570),
    ],
    "map_pp6": [
        (0, 2, 111, "reserved", 0),
        (0, 3, 135, "reserved", 0),
        (0, 3, 24, "scattered", -1195),
        (0, 3, 0, "edge", 1195),
        (0, 2, 48, "scattered", -1195),
        (0, 2, 96, "scattered", -1195),
        (0, 3, 6815, "last", None),
        (1, 3, 24, "scattered", -1195),
        (1, 2, 6912, "edge", 1195),
        (1, 3, 6912, "edge", -1195),
        (1, 3, 6911, "last", None),
        (2, 2, 111, "reserved", 0),
        (2, 3, 135, "reserved", 0),
        (2, 3, 6911, "last", None),
        (3, 3, 72, "scattered", -1195),
        (3, 3, 6815, "last", None),
    ],
    "map_sequence": [
        (0, 3, 135, "reserved", 0),
        (1, 0, 0, "p2", -570),
        (1, 0, 106, "zero", 0),
        (1, 2, 12, "scattered", 1195),
        (1, 2, 108, "scattered", 1195),
        (2, 0, 106, "reserved", 0),
        (2, 2, 159, "reserved", 0),
        (2, 2, 48, "scattered", -1195),
        (2, 2, 6816, "edge", 1195),
        (3, 0, 154, "reserved", 0),
        (3, 0, 155, "partner", -570),
        (3, 0, 3, "p2", 570),
        (3, 2, 0, "edge", -683),
        (3, 2, 48, "scattered", -683),
        (3, 3, 0, "edge", 683),
        (3, 3, 54, "scattered", 683),
        (5, 0, 106, "reserved", 0),
        (5, 0, 107, "partner", -570),
        (5, 0, 112, "reserved", 0),
        (5, 0, 113, "partner", 570),
        (5, 0, 3, "p2", 570),
        (5, 2, 6, "scattered", -683),
    ],
}

# First reserved carrier of single symbols, by frame and l: 106 + K_ext in a P2 symbol and
# 111 + s(l) in a data symbol, None with TR off
FIRST_TONE = {
    "map_sequence": {
        (0, 0): 154, (0, 2): 111, (0, 3): 135,
        (1, 0): None, (1, 2): None,
        (2, 0): 106, (2, 2): 159,
        (3, 0): 154, (3, 1): 154, (3, 2): 111, (3, 3): 117,
        (5, 0): 106, (5, 1): 106, (5, 2): 117,
    },
}

# cells of the odd PP6 data symbols (l odd), by frame
PP6_ODD_CELLS = {0: 6601, 1: 6767, 2: 6695, 3: 6673}


# ----------------------------------------------------------------
# Case builder
# ----------------------------------------------------------------

class MapCase(Case):
    generator = GENERATOR

    def __init__(self, name, description, seed, profile=DEFAULT_PROFILE):
        super().__init__(name, description, seed, profile)
        self.frames = []          # segment symbol indices of each frame, by l
        self.ends = []            # cells taken when each symbol was complete
        self.notes = []

    def text(self, lanes=2):
        lines = super().text(lanes).split("\n", 2)
        head = [f"# Generated by {self.generator} for run {self.name}; regenerate with make cases", lines[1]]
        return "\n".join(head + self.notes + [lines[2]])

    def feed(self, cell):
        done = super().feed(cell)
        if done is not None:
            self.ends.append(len(self.segment.cells))
        return done

    def symbol(self, frame, l):
        entry = self.segment.symbols[self.frames[frame][l]]
        assert entry.index == l
        return entry


def bin_of(k, extended):
    return (k - K_MAX[extended] // 2) % model.FFT_SIZE


def describe(settings):
    mode = "extended" if settings.extended else "normal"
    group = "MISO group 2" if settings.miso else "group 1"
    return f"PP{settings.pattern + 1} {mode}, {group}, TR {'on' if settings.tr_en else 'off'}"


def add_frames(case, frames):
    """Each frame: control fields, FRAME.data_symbols and the symbols fed, from its frame start,
    and optionally the cells of the next symbol fed before the next frame start abandons it."""
    total = sum(frame[2] for frame in frames)
    source = case.segment.source
    block = case.data_block(509)
    previous = None
    for number, (fields, data_symbols, fed, *cut) in enumerate(frames):
        if number == 0:
            program(case, control(**fields), data_symbols)
            case.request(min(total, REQUESTS_AHEAD))
        elif (fields, data_symbols) != previous:
            case.gate()
            case.write(FRAME, data_symbols, mapper_from=case.here())
            case.write(CONTROL, control(**fields), mapper_from=case.here())
            case.ungate()
        previous = (fields, data_symbols)

        settings = model.MapperSettings(case.segment.mapper_registers)
        cells = sum(model.cell_positions(settings, symbol) for symbol in range(fed)) + sum(cut)
        first = len(case.segment.symbols)
        mapper = case.segment.mapper
        abandoned = mapper.abandoned + int(number > 0 and len(mapper.cells) > 0)
        case.add_cell(source.cell(0, 0, True))
        assert mapper.abandoned == abandoned
        case.add_repeated(block, cells - 1)
        case.frames.append(list(range(first, len(case.segment.symbols))))
        assert len(case.frames[-1]) == fed and len(mapper.cells) == sum(cut)
        note = f"# frame {number}: {describe(settings)}, {fed} of {data_symbols + 2} symbols"
        if cut:
            note += f", then {cut[0]} cells of l {fed}, abandoned by the next frame start"
        case.notes.append(note)

    # one request per output pass beyond the first ones
    for symbol in range(total - REQUESTS_AHEAD):
        case.waitdone(symbol)
        case.request(1)
    return total


def dump(case, frame, symbols):
    for l in symbols:
        case.full(case.frames[frame][l], "sym", 0)


# ----------------------------------------------------------------
# Checks against the typed values
# ----------------------------------------------------------------

def check_spots(case):
    for frame, l, k, kind, value in SPOTS[case.name]:
        symbol = case.symbol(frame, l)
        target = bin_of(k, symbol.settings.extended)
        found = symbol.bins[target]
        if kind == "last":
            index = case.frames[frame][l]
            cell = case.segment.cells[case.ends[index] - 1]
            expected = [cell["i"], cell["q"]]
            found = found[:2]
            value = f"{cell['i']}, Q {cell['q']}"
        else:
            expected = [value, 0, TR if kind == "reserved" else model.UNCHANGED]
        if found != expected:
            sys.exit(f"{case.name}: frame {frame}, l {l}, k {k}: {LABELS[kind]} {expected}, model {found}")
        case.notes.append(f"# frame {frame}, l {l}, k {k} (bin {target}): {LABELS[kind]}, I {value}")


def first_reserved(symbol):
    """Lowest carrier tagged TR, or None."""
    extended = symbol.settings.extended
    for k in range(K_MAX[extended] + 1):
        if symbol.bins[bin_of(k, extended)][2] & 3 == TR:
            return k
    return None


def check_reserved(case):
    """First reserved carrier of every data symbol, and no TR carrier with TR off."""
    for frame, indices in enumerate(case.frames):
        firsts = []
        for l, index in enumerate(indices):
            symbol = case.segment.symbols[index]
            settings = symbol.settings
            found = first_reserved(symbol)
            if not settings.tr_en:
                assert found is None, f"{case.name}: frame {frame}, l {l}: TR carrier {found} with TR off"
                continue
            if l < model.P2_SYMBOLS or settings.pattern not in FIRST_RESERVED[settings.extended]:
                continue
            table = FIRST_RESERVED[settings.extended][settings.pattern]
            expected = table[l % len(table)]
            assert found == expected, f"{case.name}: frame {frame}, l {l}: first reserved {found}, not {expected}"
            firsts.append(f"{l}:{found}")
        if firsts:
            case.notes.append(f"# frame {frame}, first reserved carrier by l: {' '.join(firsts)}")
    for (frame, l), expected in sorted(FIRST_TONE.get(case.name, {}).items()):
        found = first_reserved(case.symbol(frame, l))
        assert found == expected, f"{case.name}: frame {frame}, l {l}: first reserved {found}, not {expected}"
        case.notes.append(f"# frame {frame}, l {l}: first reserved carrier {'none' if found is None else found}")


def finish(case, total, frames):
    check_spots(case)
    check_reserved(case)
    case.waitall()
    final_counters(case, total, frames)
    return case


# ----------------------------------------------------------------
# Runs
# ----------------------------------------------------------------

def case_map_tr_extended():
    case = MapCase("map_tr_extended", "PP7 and PP8 extended with TR, every phase of the reserved set", 31)
    case.reset("both")
    case.new_segment(junk=3)
    fields = dict(extended=1, tr=1)
    total = add_frames(case, [(dict(pattern=6, **fields), 4, 6), (dict(pattern=7, **fields), 16, 18)])
    dump(case, 0, range(2, 6))
    dump(case, 1, range(2, 18))
    return finish(case, total, 2)


def case_map_reference():
    case = MapCase("map_reference", "reference bits from w(k + 48) in normal mode and w(k) extended", 32)
    case.reset("both")
    case.new_segment(junk=3)
    total = add_frames(case, [(dict(pattern=1), 1, 3), (dict(pattern=1, extended=1), 1, 3)])
    dump(case, 0, range(3))
    dump(case, 1, range(3))
    return finish(case, total, 2)


def case_map_group2():
    case = MapCase("map_group2", "MISO group 2 inversions of PP1 and PP7, both modes", 33)
    case.reset("both")
    case.new_segment(junk=3)
    total = add_frames(case, [(dict(pattern=0, miso=1), 2, 4), (dict(pattern=0, miso=1, extended=1), 1, 3),
                              (dict(pattern=6, miso=1), 1, 3), (dict(pattern=6, miso=1, extended=1), 2, 4)])
    for frame in range(4):
        dump(case, frame, range(2, len(case.frames[frame])))
    return finish(case, total, 4)


def case_map_p2():
    # Each frame is cut after its P2 symbols by the next frame start.
    case = MapCase("map_p2", "P2 pilots, partner pilots and reserved carriers, TR on and off", 34)
    case.reset("both")
    case.new_segment(junk=3)
    total = add_frames(case, [(dict(pattern=0, tr=0), 1, 2), (dict(pattern=0, miso=1, tr=1), 1, 2),
                              (dict(pattern=0, extended=1, tr=1), 1, 2),
                              (dict(pattern=0, extended=1, miso=1, tr=0), 1, 2)])
    for frame in range(4):
        dump(case, frame, range(2))
    return finish(case, total, 4)


def pair_cut(fields, carrier):
    """Cells of P2 symbol 0 up to its first cell above carrier, which must open an Alamouti pair."""
    registers = model.Registers()
    registers.write(CONTROL, control(**fields))
    layout = model.cached_layout(model.MapperSettings(registers), 0)
    positions = [k for k, entry in enumerate(layout) if entry[0] == "cell"]
    index = next(number for number, k in enumerate(positions) if k > carrier)
    assert index % 2 == 0 and positions[index + 1] == positions[index] + 1
    return positions[index], index + 1


def case_map_sequence():
    # Settings change between frames that end at l mod Dy not 0, a frame start abandons a data
    # symbol at l mod Dy = 3, and another abandons a P2 symbol with the first cell of a pair
    # held. Carriers 113 to 120 of a normal-mode P2 symbol are reserved carriers, partner pilots
    # and P2 pilots, so the first cell after reserved carrier 112 is on carrier 121.
    case = MapCase("map_sequence", "mode, pattern and TR changes between frames, abandoned data and P2 symbols",
                   37)
    case.reset("both")
    case.new_segment(junk=3)
    held = dict(pattern=0, miso=1, tr=1)
    carrier, cells = pair_cut(held, 112)
    assert carrier == 121
    total = add_frames(case, [(dict(pattern=6, extended=1, tr=1), 2, 4), (dict(pattern=7, tr=0), 1, 3),
                              (dict(pattern=6, tr=1), 4, 3, 3000), (dict(pattern=1, extended=1, miso=1, tr=1), 2, 4),
                              (held, 1, 0, cells), (held, 1, 3)])
    case.notes.append(f"# frame 4, l 0: abandoned with cell {cells - 1} on carrier {carrier} held for its pair")
    for frame in (1, 2, 3, 5):
        dump(case, frame, range(3))
    return finish(case, total, 6)


def case_map_pn_last():
    case = MapCase("map_pn_last", "PN chips of the last symbols of a frame of 257 symbols", 35)
    case.emit("watchdog", 10_000_000)
    case.reset("both")
    case.new_segment()
    fields = dict(pattern=4, miso=1, tr=1)
    total = add_frames(case, [(fields, 255, 257), (fields, 255, 1)])
    dump(case, 0, range(253, 257))
    dump(case, 1, range(1))
    return finish(case, total, [1, 2])


def case_map_pp6():
    case = MapCase("map_pp6", "PP6 in both modes, TR on and off, MISO group 2", 36)
    case.reset("both")
    case.new_segment(junk=3)
    frames = [dict(tr=1), dict(extended=1, tr=0), dict(extended=1, tr=1), dict(tr=0)]
    total = add_frames(case, [(dict(pattern=5, miso=1, **fields), 2, 4) for fields in frames])
    for frame in range(4):
        dump(case, frame, range(2, 4))
        for l in (2, 3):
            cells = model.cell_positions(case.symbol(frame, l).settings, l)
            if l == 3:
                assert cells == PP6_ODD_CELLS[frame], f"map_pp6: frame {frame}, l 3: {cells} cells"
            else:
                assert cells % 2 == 0
    return finish(case, total, 4)


RUNS = [case_map_tr_extended, case_map_reference, case_map_group2, case_map_p2, case_map_sequence, case_map_pn_last,
        case_map_pp6]


def main():
    parser = argparse.ArgumentParser(description="Write the vector files of the carrier map runs.")
    parser.add_argument("--out", type=Path, default=CASES)
    parser.add_argument("runs", nargs="*")
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)
    for builder in RUNS:
        if arguments.runs and builder.__name__[len("case_"):] not in arguments.runs:
            continue
        case = builder()
        path = arguments.out / f"{case.name}.txt"
        path.write_text(case.text())
        print(f"{path.name:24s} {path.stat().st_size:>9d} bytes  "
              f"{sum(len(segment.symbols) for segment in case.segments):3d} symbols")


if __name__ == "__main__":
    main()
