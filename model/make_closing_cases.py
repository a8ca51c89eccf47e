#!/usr/bin/env python3
# ----------------------------------------------------------------
# make_closing_cases.py
# Writes the vector files of the frame closing runs
# ----------------------------------------------------------------

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import tarvos_model as model  # noqa: E402
from make_cases import CASES, control, final_counters, loop_values  # noqa: E402
from make_map_cases import REQUESTS_AHEAD, MapCase, bin_of, describe, first_reserved  # noqa: E402
from tarvos_model import CLOSING, CONTROL, FRAME, OUTER0, TR  # noqa: E402

GENERATOR = "model/make_closing_cases.py"
ZERO_CELL = {"i": 0, "q": 0, "kind": model.KIND_DATA, "const": model.QPSK, "rotated": 0, "frame_start": 0}

# ----------------------------------------------------------------
# Expected carriers
# ----------------------------------------------------------------

# Cells of the closing symbol with TR off (72 fewer with TR on), and of those the active
# ones, by pattern code, normal and extended mode. The rest are unmodulated.
CLOSING_CELLS = {0: (4544, 4608), 1: (5680, 5760), 2: (5680, 5760), 3: (6248, 6336), 4: (6248, 6336),
                 6: (6532, 6624)}
ACTIVE_CELLS = {0: (3218, 3264), 1: (5238, 5312), 2: (3922, 3978), 3: (5662, 5742), 4: (4354, 4416),
                6: (5585, 5664)}

LABELS = {
    "closing": "closing pilot",
    "closing edge": "edge pilot of the closing symbol",
    "closing continual": "closing pilot on a continual pilot carrier of the data symbols",
    "reserved": "reserved carrier, P2 set",
    "cell": "cell",
    "edge": "edge pilot",
    "scattered": "scattered pilot",
    "continual": "continual pilot",
    "p2": "P2 pilot",
    "last": "last cell of an odd symbol, written unchanged",
}

# The pilot values below were worked out from the rules with a separate computation of the
# reference bits (w(n + 11) = w(n) XOR w(n + 2), w(0) to w(10) one) and the frame PN chips,
# and typed in. A cell entry gives the carrier's index among the symbol's cell positions,
# counted by hand from the pilot and reserved carriers below it.

# frame, symbol l, carrier k, type, I or cell index
SPOTS = {
    "map_closing": [
        (0, 3, 0, "closing edge", -683),
        (0, 3, 3, "closing", -683),
        (0, 3, 6, "closing", -683),
        (0, 3, 9, "closing", -683),
        (0, 3, 255, "closing continual", 683),
        (0, 3, 6912, "closing edge", 683),
        (0, 3, 154, "reserved", 0),
        (0, 3, 106, "cell", 70),
        (0, 3, 116, "cell", 77),
        (0, 2, 255, "continual", 1365),
        (0, 2, 116, "continual", 1365),
        (1, 4, 0, "closing edge", 896),
        (1, 4, 12, "closing", -896),
        (1, 4, 24, "closing", -896),
        (1, 4, 36, "closing", 896),
        (1, 4, 108, "closing continual", -896),
        (1, 4, 6816, "closing edge", -896),
        (1, 4, 106, "cell", 97),
        (1, 4, 116, "cell", 106),
        (1, 2, 108, "continual", 1365),
    ],
    "map_closing_group2": [
        (0, 3, 0, "closing edge", 683),
        (0, 3, 3, "closing", 683),
        (0, 3, 6, "closing", -683),
        (0, 3, 9, "closing", 683),
        (0, 3, 255, "closing continual", 683),
        (0, 3, 6816, "closing edge", -683),
        (0, 3, 106, "reserved", 0),
        (0, 3, 107, "cell", 70),
        (0, 3, 113, "cell", 71),
        (0, 2, 255, "continual", 1365),
        (1, 4, 0, "closing edge", 1195),
        (1, 4, 24, "closing", 1195),
        (1, 4, 48, "closing", 1195),
        (1, 4, 72, "closing", 1195),
        (1, 4, 264, "closing continual", -1195),
        (1, 4, 6912, "closing edge", -1195),
        (1, 4, 153, "cell", 146),
        (1, 4, 154, "cell", 147),
        (1, 3, 0, "edge", 1195),
        (1, 3, 6912, "edge", -1195),
        (1, 3, 264, "continual", 1365),
    ],
    "map_closing_sequence": [
        (0, 2, 0, "closing edge", -896),
        (0, 2, 6, "closing", -896),
        (0, 2, 6816, "closing edge", 896),
        (0, 2, 106, "reserved", 0),
        (1, 2, 12, "scattered", 896),
        (2, 2, 0, "closing edge", -683),
        (2, 2, 6, "closing", 683),
        (2, 2, 12, "closing", 683),
        (2, 2, 6912, "closing edge", 683),
        (2, 2, 154, "cell", 128),
        (2, 2, 155, "cell", 129),
        (3, 2, 12, "scattered", 683),
        (3, 2, 6, "cell", 5),
    ],
    "map_closing_cut": [
        (0, 3, 24, "scattered", -1195),
        (0, 3, 48, "cell", 46),
        (0, 3, 6815, "last", None),
        (1, 2, 60, "scattered", 1195),
        (1, 2, 6, "cell", 5),
        (3, 0, 0, "p2", -570),
        (3, 3, 0, "closing edge", 1195),
        (3, 3, 12, "closing", -1195),
        (3, 3, 24, "closing", 1195),
        (3, 3, 36, "closing", 1195),
        (3, 3, 108, "closing continual", -1195),
        (3, 3, 6816, "closing edge", -1195),
        (3, 3, 106, "reserved", 0),
    ],
    "closing_register": [
        (1, 2, 0, "closing edge", -1195),
        (1, 2, 24, "closing", 1195),
        (1, 2, 106, "reserved", 0),
    ],
}

# closing symbols, by frame and l; every other symbol must not close
CLOSING_AT = {
    "map_closing": {(0, 3), (1, 4)},
    "map_closing_group2": {(0, 3), (1, 4)},
    "map_closing_sequence": {(0, 2), (2, 2)},
    "map_closing_cut": {(3, 3)},
    "closing_ace": {(0, 2), (1, 2)},
    "closing_register": {(1, 2), (3, 2)},
}

# first reserved carrier of single data symbols with TR on, 111 + s(l)
FIRST_TONE = {
    "map_closing": {(0, 2): 117},
    "map_closing_group2": {(0, 2): 117},
    "map_closing_sequence": {(1, 2): 123, (3, 2): 111},
    "map_closing_cut": {(0, 2): 111, (0, 3): 135, (1, 2): 171, (2, 2): 135, (3, 2): 135},
    "closing_register": {(0, 2): 159, (2, 2): 159, (4, 2): 159},
}


# ----------------------------------------------------------------
# Case builder
# ----------------------------------------------------------------

class Frame:
    """Settings and cells of one frame. actions are (l, cells of l, steps), each done with the
    source held after that many cells of symbol l; a step is ("write", address, data),
    ("read", address, value) or ("reset", which)."""

    def __init__(self, fields, data_symbols, closing, fed=None, cut=0, actions=(), zeros=0):
        self.fields = fields
        self.data_symbols = data_symbols
        self.closing = closing
        self.fed = (data_symbols or 1) + model.P2_SYMBOLS if fed is None else fed
        self.cut = cut
        self.actions = actions
        self.zeros = zeros


class ClosingCase(MapCase):
    generator = GENERATOR

    def __init__(self, name, description, seed):
        super().__init__(name, description, seed)
        self.frame_segments = []    # segment of each frame
        self.spans = {}             # (segment, symbol index): first and last cell + 1

    def feed(self, cell):
        done = super().feed(cell)
        if done is not None:
            end = len(self.segment.cells)
            count = model.cell_positions(done.settings, done.index)
            self.spans[(self.segment.number, len(self.segment.symbols) - 1)] = (end - count, end)
        return done

    def symbol(self, frame, l):
        segment = self.frame_segments[frame]
        entry = segment.symbols[self.frames[frame][l]]
        assert entry.index == l
        return entry

    def full_in(self, frame, l, kind, iteration=0):
        self.frame_segments[frame].full.add((self.frames[frame][l], kind, iteration))

    def symbol_cells(self, frame, l):
        segment = self.frame_segments[frame]
        first, end = self.spans[(segment.number, self.frames[frame][l])]
        return segment.cells[first:end]


def step_text(step):
    if step[0] == "write":
        return f"{step[1]:03X} written {step[2]:#x}"
    if step[0] == "read":
        return f"{step[1]:03X} read {step[2]:#x}"
    return f"{step[1]} reset"


def do_steps(case, steps):
    for step in steps:
        if step[0] == "write":
            case.write(step[1], step[2], mapper_from=case.here())
        elif step[0] == "read":
            case.read(step[1], step[2])
        else:
            case.reset(step[1])


def closing_cells(case, count, zeros):
    """Cells of a closing symbol with zeros unmodulated cells among them."""
    source = case.segment.source
    places = set(source.random.sample(range(count), zeros))
    return [ZERO_CELL if position in places else source.cell(model.P2_SYMBOLS, position, False)
            for position in range(count)]


def add_frames(case, frames, setup=(), **loop_options):
    """Feeds the frames into the current segment. Registers that differ from a frame's
    settings are written at its start with the source held."""
    segment = case.segment
    total = sum(frame.fed for frame in frames)
    source = segment.source
    block = case.data_block(509)
    for frame in frames:
        number = len(case.frames)
        wanted = [(FRAME, frame.data_symbols), (CONTROL, control(**frame.fields)), (CLOSING, frame.closing)]
        if frame is frames[0]:
            # CONTROL last, since its enable lets the frame start in
            values = loop_values(**loop_options) + list(setup) + [wanted[0]]
            values += [(address, data) for address, data in wanted[2:] if case.registers.read(address) != data]
            case.setup(values)
            case.setup([wanted[1]])
            case.request(min(total, REQUESTS_AHEAD))
        else:
            changes = [(address, data) for address, data in wanted if case.registers.read(address) != data]
            if changes:
                case.gate()
                for address, data in changes:
                    case.write(address, data, mapper_from=case.here())
                case.ungate()

        settings = model.MapperSettings(segment.mapper_registers)
        assert settings.closing == frame.closing
        counts = [model.cell_positions(settings, l) for l in range(frame.fed)]
        explicit = {}
        if frame.zeros:
            last = frame.fed - 1
            assert settings.closes(last)
            first = sum(counts[:last])
            explicit = {first + position: cell
                        for position, cell in enumerate(closing_cells(case, counts[last], frame.zeros))}
        note = (f"# frame {number}: {describe(settings)}, CLOSING {settings.closing}, "
                f"{frame.fed} of {settings.data_symbols + model.P2_SYMBOLS} symbols")
        if frame.data_symbols == 0:
            note += " (FRAME.data_symbols 0)"
        if frame.cut:
            note += f", then {frame.cut} cells of l {frame.fed}, abandoned by the next frame start"
        case.notes.append(note)
        first_symbol = len(segment.symbols)
        mapper = segment.mapper
        abandoned = mapper.abandoned + int(number > 0 and len(mapper.cells) > 0)
        case.add_cell(source.cell(0, 0, True))
        assert mapper.abandoned == abandoned
        fed = 1

        def feed(upto):
            nonlocal fed
            while fed < upto:
                if fed in explicit:
                    case.add_cell(explicit[fed])
                    fed += 1
                    continue
                stop = min([upto] + [position for position in explicit if position > fed])
                case.add_repeated(block, stop - fed)
                fed = stop

        for l, cells, steps in frame.actions:
            feed(sum(counts[:l]) + cells)
            case.gate()
            do_steps(case, steps)
            case.ungate()
            texts = ", ".join(step_text(step) for step in steps)
            case.notes.append(f"# frame {number}, l {l}, after {cells} of its cells, source held: {texts}")
        feed(sum(counts) + frame.cut)

        case.frames.append(list(range(first_symbol, len(segment.symbols))))
        case.frame_segments.append(segment)
        assert len(case.frames[-1]) == frame.fed and len(mapper.cells) == frame.cut

    # one request per output pass beyond the first ones
    for symbol in range(total - REQUESTS_AHEAD):
        case.waitdone(symbol)
        case.request(1)
    return total


def dump_closing(case):
    """The symbol pass of each closing symbol and of the data symbol before it."""
    for frame, indices in enumerate(case.frames):
        for l in range(len(indices)):
            if case.symbol(frame, l).settings.closes(l):
                case.full_in(frame, l, "sym")
                case.full_in(frame, l - 1, "sym")


# ----------------------------------------------------------------
# Checks against the typed values
# ----------------------------------------------------------------

def written_cell(cells, position, miso):
    """I and Q written at a cell position, by the pairing rule."""
    if not miso or (position == len(cells) - 1 and len(cells) % 2):
        return [cells[position]["i"], cells[position]["q"]]
    if position % 2 == 0:
        partner = cells[position + 1]
        return [model.negate12(partner["i"]), partner["q"]]
    partner = cells[position - 1]
    return [partner["i"], model.negate12(partner["q"])]


def check_closing(case):
    """Which symbols close, and the cell count of each closing symbol."""
    for frame, indices in enumerate(case.frames):
        for l in range(len(indices)):
            symbol = case.symbol(frame, l)
            settings = symbol.settings
            closes = bool(settings.closes(l))
            assert closes == ((frame, l) in CLOSING_AT[case.name]), f"{case.name}: frame {frame}, l {l}"
            if not closes:
                continue
            cells = CLOSING_CELLS[settings.pattern][settings.extended] - 72 * settings.tr_en
            found = model.cell_positions(settings, l)
            assert found == cells, f"{case.name}: frame {frame}, l {l}: {found} cells, not {cells}"
            case.notes.append(f"# frame {frame}, l {l}: closing symbol, {cells} cells")


def check_spots(case):
    for frame, l, k, kind, value in SPOTS.get(case.name, []):
        symbol = case.symbol(frame, l)
        settings = symbol.settings
        target = bin_of(k, settings.extended)
        found = symbol.bins[target]
        cells = case.symbol_cells(frame, l)
        if kind == "last":
            expected = [cells[-1]["i"], cells[-1]["q"]]
            found = found[:2]
            value = f"{cells[-1]['i']}, Q {cells[-1]['q']}"
        elif kind == "cell":
            expected = written_cell(cells, value, settings.miso)
            found = found[:2]
            others = [written_cell(cells, value + step, settings.miso) for step in (-1, 1)]
            if settings.miso:
                others.append(written_cell(cells, value, False))
            assert expected not in others, f"{case.name}: frame {frame}, l {l}, k {k}: cell spot tells nothing"
            value = f"{expected[0]}, Q {expected[1]} (cell position {value})"
        else:
            expected = [value, 0, TR if kind == "reserved" else model.UNCHANGED]
        if found != expected:
            sys.exit(f"{case.name}: frame {frame}, l {l}, k {k}: {LABELS[kind]} {expected}, model {found}")
        case.notes.append(f"# frame {frame}, l {l}, k {k} (bin {target}): {LABELS[kind]}, I {value}")


def check_reserved(case):
    """No TR carrier with TR off, the first of the P2 set in a closing symbol, and the typed
    first reserved carriers of single data symbols."""
    typed = FIRST_TONE.get(case.name, {})
    for frame, indices in enumerate(case.frames):
        for l in range(len(indices)):
            symbol = case.symbol(frame, l)
            settings = symbol.settings
            found = first_reserved(symbol)
            if not settings.tr_en:
                expected = None
            elif settings.closes(l):
                expected = 106 + (48 if settings.extended else 0)
            elif (frame, l) in typed:
                expected = typed[(frame, l)]
            else:
                continue
            assert found == expected, f"{case.name}: frame {frame}, l {l}: first reserved {found}, not {expected}"
            if settings.tr_en and l >= model.P2_SYMBOLS:
                case.notes.append(f"# frame {frame}, l {l}: first reserved carrier {found}")
    assert all(key[0] < len(case.frames) for key in typed)


def finish(case, total, frames):
    check_closing(case)
    check_spots(case)
    check_reserved(case)
    case.waitall()
    final_counters(case, total, frames)
    return case


# ----------------------------------------------------------------
# Carrier map runs
# ----------------------------------------------------------------

def case_map_closing():
    case = ClosingCase("map_closing", "closing symbols of PP1 extended with TR and PP4 normal without", 47)
    case.reset("both")
    case.new_segment(junk=3)
    total = add_frames(case, [Frame(dict(pattern=0, extended=1, tr=1), 2, 1),
                              Frame(dict(pattern=3, tr=0), 3, 1)])
    dump_closing(case)
    case.full_in(1, 2, "sym")
    return finish(case, total, 2)


def case_map_closing_group2():
    case = ClosingCase("map_closing_group2", "MISO group 2 closing symbols at odd and even l", 49)
    case.reset("both")
    case.new_segment(junk=3)
    total = add_frames(case, [Frame(dict(pattern=0, miso=1, tr=1), 2, 1),
                              Frame(dict(pattern=6, miso=1, extended=1, tr=0), 3, 1)])
    dump_closing(case)
    return finish(case, total, 2)


def case_map_closing_sequence():
    # CLOSING is cleared inside frame 0 and set inside frame 1, each taking effect at the
    # next frame start, and cleared with the other settings at the start of frame 3.
    case = ClosingCase("map_closing_sequence", "CLOSING set and cleared between and inside frames, "
                       "FRAME.data_symbols 0 and 1", 43)
    case.reset("both")
    case.new_segment(junk=3)
    pp3 = dict(pattern=2, tr=1)
    pp2 = dict(pattern=1, extended=1, miso=1)
    total = add_frames(case, [Frame(pp3, 0, 1, actions=[(1, 1500, [("write", CLOSING, 0)])]),
                              Frame(pp3, 0, 0, actions=[(2, 2500, [("write", CLOSING, 1)])]),
                              Frame(dict(tr=0, **pp2), 1, 1),
                              Frame(dict(tr=1, **pp2), 1, 0)])
    for frame in range(4):
        case.full_in(frame, 2, "sym")
    return finish(case, total, 4)


def case_map_closing_cut():
    case = ClosingCase("map_closing_cut", "PP6 and PP8 with CLOSING set, a frame start inside a closing symbol",
                       42)
    case.reset("both")
    case.new_segment(junk=3)
    pp5 = dict(pattern=4, miso=1, tr=1)
    total = add_frames(case, [Frame(dict(pattern=5, miso=1, tr=1), 2, 1),
                              Frame(dict(pattern=7, extended=1, tr=1), 1, 1),
                              Frame(pp5, 2, 1, fed=3, cut=3000),
                              Frame(pp5, 2, 1)])
    for frame, l in ((0, 3), (1, 2), (3, 0), (3, 3)):
        case.full_in(frame, l, "sym")
    return finish(case, total, 4)


# ----------------------------------------------------------------
# ACE and TR over unmodulated cells
# ----------------------------------------------------------------

def unpack(value):
    return [((value & 0xFFF) ^ 0x800) - 0x800, (((value >> 12) & 0xFFF) ^ 0x800) - 0x800]


model_extend_axis = model._extend_axis


def moving_zero_axis(x, d, flag, limit):
    """An axis of a projector that takes a zero for a point of either sign."""
    if flag and d != 0 and x == 0:
        return min(abs(d), limit) if d > 0 else -min(abs(d), limit)
    return model_extend_axis(x, d, flag, limit)


def zero_moves(case, segment, index, zero_bins):
    """Zero bins where a step of the correction could move a zero, by iteration, and whether
    a projector that moved zeros would change the output pass."""
    symbol = segment.symbols[index]
    settings = case.loop_settings(segment, index)
    passes = model.run_loop(symbol, settings, case.rotation)
    for entry in passes:
        if entry.kind in ("sym", "out"):
            assert all(entry.bins[target] == 0 for target in zero_bins), f"{case.name}: a zero moved"
    counts = []
    for entry in passes:
        if entry.kind != "res":
            continue
        count = 0
        for target in zero_bins:
            correction = unpack(entry.bins[(target + case.rotation) % model.FFT_SIZE])
            tag = symbol.bins[target][2]
            steps = [(settings.ace_gain * value) >> 7 for value in correction]
            count += int(any(step != 0 and (tag >> (4 + axis)) & 1 for axis, step in enumerate(steps)))
        counts.append(count)
    # The model's loop runs once more with its axis rule swapped for one that moves zeros, to
    # show that the output pass would differ.
    model._extend_axis = moving_zero_axis
    try:
        moved = model.run_loop(symbol, settings, case.rotation)
    finally:
        model._extend_axis = model_extend_axis
    return counts, moved[-1].bins != passes[-1].bins


def case_closing_ace():
    # The unmodulated cells are QPSK data cells of value zero, and OUTER0 gives QPSK an outer
    # level of 0, so that each carries both extend flags, as the rule abs(x) >= O gives.
    case = ClosingCase("closing_ace", "three iterations of ACE and TR over closing symbols with unmodulated cells",
                       45)
    case.reset("both")
    case.new_segment(junk=3)
    case.emit("figure")
    fields = dict(iterations=3, ace=1, l1ace=1, tr=1)
    frames = []
    for pattern, extended, miso in ((2, 0, 0), (4, 1, 1)):
        zeros = CLOSING_CELLS[pattern][extended] - ACTIVE_CELLS[pattern][extended]
        frames.append(Frame(dict(pattern=pattern, extended=extended, miso=miso, **fields), 1, 1, zeros=zeros))
    outer0 = 486 << 16
    case.notes.append("# OUTER0: QPSK 0, 16-QAM 486; CLIP 350; ACE gain 200, extension 300; TR gain 255, limit 1000")
    total = add_frames(case, frames, setup=[(OUTER0, outer0)], level=350, ace=(200, 300), tr=(255, 1000))
    assert case.registers.read(OUTER0) == outer0

    segment = case.segment
    for frame, entry in enumerate(frames):
        index = case.frames[frame][2]
        symbol = segment.symbols[index]
        layout = model.cached_layout(symbol.settings, 2)
        positions = [k for k, item in enumerate(layout) if item[0] == "cell"]
        cells = case.symbol_cells(frame, 2)
        assert len(cells) % 2 == 0

        # in group 2 each cell is written at its pair partner's position
        swap = 1 if symbol.settings.miso else 0
        zero_bins = [bin_of(k, symbol.settings.extended) for position, k in enumerate(positions)
                     if cells[position ^ swap] is ZERO_CELL]
        assert len(zero_bins) == entry.zeros
        for target in zero_bins:
            value_i, value_q, tag = symbol.bins[target]
            assert (value_i, value_q) == (0, 0) and tag == (model.ACE | (3 << 4))
        counts, caught = zero_moves(case, segment, index, zero_bins)
        assert min(counts) > 0 and caught, f"closing_ace: frame {frame}: {counts}, {caught}"
        case.notes.append(f"# frame {frame}, l 2: {entry.zeros} unmodulated cells; a correction step could move "
                          f"{', '.join(str(count) for count in counts)} of them in iterations 0 to 2")

        # the tones of the P2 reserved set move
        out = model.run_loop(symbol, case.loop_settings(segment, index), case.rotation)[-1].bins
        tones = [target for target, cell in enumerate(symbol.bins) if cell[2] & 3 == TR]
        moved = sum(1 for target in tones if out[target] != 0)
        assert len(tones) == 72 and moved > 0
        case.notes.append(f"# frame {frame}, l 2: {moved} of its 72 reserved carriers moved by TR")
        for iteration in range(3):
            case.full_in(frame, 2, "sym", iteration)
        case.full_in(frame, 2, "out", 3)
    return finish(case, total, 2)


# ----------------------------------------------------------------
# CLOSING register
# ----------------------------------------------------------------

def case_closing_register():
    case = ClosingCase("closing_register", "CLOSING reset value, unused bits and point of effect, "
                       "core and register port resets", 46)
    case.notes.append("# CLOSING returns to 0 at the core reset and keeps its value at the register port's own "
                      "reset, which leaves the core's registers as they are (Tarvos-FB interface, section 5)")
    case.reset("both")
    case.new_segment(junk=3)
    case.read(CLOSING, 0)
    for data, expected in ((0xFFFFFFFF, 1), (0xFFFFFFFE, 0), (0x00000001, 1)):
        case.write(CLOSING, data, mapper_from=case.here())
        case.read(CLOSING, expected)
    # every unmapped address one bit away from CLOSING, with it clear and set
    neighbours = [CLOSING ^ (1 << bit) for bit in range(12) if CLOSING ^ (1 << bit) not in model.REGISTER_MAP]
    assert len(neighbours) == 10
    for value in (0, 1):
        case.write(CLOSING, value, mapper_from=case.here())
        for address in neighbours + [0x030]:
            case.write(address, 0xFFFFFFFF)
            case.read(address, 0)
            case.read(CLOSING, value)
    case.read(CLOSING, 1)
    case.write(CLOSING, 0, mapper_from=case.here())
    case.read(CLOSING, 0)
    case.notes.append("# before frame 0: CLOSING read 0 after both resets, written 0xffffffff, 0xfffffffe "
                      "and 0x1 (read 1, 0, 1); with CLOSING 0 and then 1, all ones written to 0x030 and to "
                      f"{', '.join(f'0x{address:03x}' for address in neighbours)} (every unmapped address one bit "
                      "from 0x02c), each read back as 0 and CLOSING read unchanged; CLOSING written 0")

    pp7 = dict(pattern=6, tr=1)
    total = add_frames(case, [Frame(pp7, 1, 0, actions=[(1, 1000, [("write", CLOSING, 1), ("read", CLOSING, 1)])]),
                              Frame(pp7, 1, 1)])
    case.waitall()
    final_counters(case, total, 2)

    case.reset("core")
    case.read(CLOSING, 0)
    case.notes.append("# after frame 1: core reset, CLOSING read 0")
    case.new_segment(junk=3)
    total = add_frames(case, [Frame(pp7, 1, 0, actions=[(1, 1000, [("write", CLOSING, 1), ("read", CLOSING, 1)]),
                                                         (2, 2000, [("reset", "reg"), ("read", CLOSING, 1)])]),
                              Frame(pp7, 1, 1, actions=[(0, 1, [("write", CLOSING, 0), ("read", CLOSING, 0)])]),
                              Frame(pp7, 1, 0)])
    for frame in range(5):
        case.full_in(frame, 2, "sym")
    finish(case, total, 3)

    case.write(CLOSING, 1, mapper_from=case.here())
    case.reset("both")
    case.read(CLOSING, 0)
    case.notes.append("# after frame 4: CLOSING written 1, both resets, CLOSING read 0")
    return case


RUNS = [case_map_closing, case_map_closing_group2, case_map_closing_sequence, case_map_closing_cut,
        case_closing_ace, case_closing_register]


def main():
    parser = argparse.ArgumentParser(description="Write the vector files of the frame closing runs.")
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
