#!/usr/bin/env python3
# ----------------------------------------------------------------
# tarvos_model.py
# Bit-accurate reference model of the frame builder
# ----------------------------------------------------------------

import math
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from tables import CONTINUAL, CONTINUAL_EXTENDED, PN, RESERVED_DATA, RESERVED_P2  # noqa: E402

# ----------------------------------------------------------------
# Constants
# ----------------------------------------------------------------

FFT_SIZE = 8192
K_MAX_NORMAL = 6816
K_MAX_EXTENDED = 6912
K_EXT = 48
P2_SYMBOLS = 2

A_CP = 1365
A_P2 = 570

# pattern code: (Dx, Dy, A_SP)
PATTERNS = {
    0: (3, 4, 683),
    1: (6, 2, 683),
    2: (6, 4, 896),
    3: (12, 2, 896),
    4: (12, 4, 1195),
    5: (24, 2, 1195),
    6: (24, 4, 1195),
    7: (6, 16, 1195),
}
PATTERN_PP6, PATTERN_PP8 = 5, 7

PASS_LENGTH = {1: 8192, 2: 4096}
NEIGHBOR_EXCESS = 404
CLIPPER_LATENCY = 8
HOLD_OFF = {1: 25402, 2: 13114}

# cell kinds and constellations at the input
KIND_DATA, KIND_L1, KIND_DUMMY, KIND_DUMMY3 = 0, 1, 2, 3
BPSK, QPSK, QAM16, QAM64, QAM256 = 0, 1, 2, 3, 4

# tag classes
UNCHANGED, ACE, L1ACE, TR = 0, 1, 2, 3

# ----------------------------------------------------------------
# Registers
# ----------------------------------------------------------------

ID, CONTROL, FRAME, CLIP = 0x000, 0x004, 0x008, 0x00C
ACE_REG, L1ACE_REG, TR_REG = 0x010, 0x014, 0x018
OUTER0, OUTER1, OUTER2 = 0x01C, 0x020, 0x024
CLOSING = 0x02C
STATUS, DROPPED, SYMBOLS, FRAMES = 0x040, 0x044, 0x048, 0x04C
CLIPPED = 0x050

ID_VALUE = 0x54464201

# address: (reset value, writable mask)
REGISTER_MAP = {
    ID: (ID_VALUE, 0),
    CONTROL: (0x00000040, 0x000007FF),
    FRAME: (0x00000010, 0x000000FF),
    CLIP: (0x00000000, 0x00000FFF),
    ACE_REG: (0x00000000, 0x000FFFFF),
    L1ACE_REG: (0x00000000, 0x000FFFFF),
    TR_REG: (0x00000000, 0x000FFFFF),
    OUTER0: (0x00000000, 0x0FFF0FFF),
    OUTER1: (0x00000000, 0x0FFF0FFF),
    OUTER2: (0x00000000, 0x00000FFF),
    CLOSING: (0x00000000, 0x00000001),
    STATUS: (0x00000000, 0),
    DROPPED: (0x00000000, 0),
    SYMBOLS: (0x00000000, 0),
    FRAMES: (0x00000000, 0),
    CLIPPED: (0x00000000, 0),
}

CONTROL_MAPPER_MASK = 0x0000073E
CONTROL_LOOP_MASK = 0x000000C0
CONTROL_ENABLE = 0x00000001


class Registers:
    def __init__(self):
        self.values = {address: reset for address, (reset, _) in REGISTER_MAP.items()}

    def write(self, address, data):
        if address not in REGISTER_MAP:
            return
        mask = REGISTER_MAP[address][1]
        if mask:
            self.values[address] = data & mask

    def read(self, address):
        return self.values.get(address, 0)

    def copy(self):
        other = Registers()
        other.values = dict(self.values)
        return other


def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def outer_levels(registers):
    """Outer level by input constellation code."""
    outer0 = registers.read(OUTER0)
    outer1 = registers.read(OUTER1)
    return {
        QPSK: field(outer0, 0, 12),
        QAM16: field(outer0, 16, 12),
        QAM64: field(outer1, 0, 12),
        QAM256: field(outer1, 16, 12),
        BPSK: field(registers.read(OUTER2), 0, 12),
    }


class MapperSettings:
    def __init__(self, registers):
        control = registers.read(CONTROL)
        self.miso = field(control, 1, 1)
        self.extended = field(control, 2, 1)
        self.pattern = field(control, 3, 3)
        self.ace_en = field(control, 8, 1)
        self.l1ace_en = field(control, 9, 1)
        self.tr_en = field(control, 10, 1)
        self.data_symbols = field(registers.read(FRAME), 0, 8) or 1
        self.closing = field(registers.read(CLOSING), 0, 1)
        self.outer = outer_levels(registers)

    def key(self):
        return (self.miso, self.extended, self.pattern, self.ace_en, self.l1ace_en,
                self.tr_en, self.data_symbols, self.closing, tuple(sorted(self.outer.items())))

    def closes(self, symbol):
        """Whether symbol l is the frame's closing symbol: the last data
        symbol, with CLOSING set, in every pattern but PP6 and PP8."""
        return (self.closing and symbol == self.data_symbols + P2_SYMBOLS - 1
                and self.pattern not in (PATTERN_PP6, PATTERN_PP8))


class LoopSettings:
    def __init__(self, registers):
        self.iterations = field(registers.read(CONTROL), 6, 2) or 1
        self.level = field(registers.read(CLIP), 0, 12)
        self.ace_gain = field(registers.read(ACE_REG), 0, 8)
        self.ace_extension = field(registers.read(ACE_REG), 8, 12)
        self.l1_gain = field(registers.read(L1ACE_REG), 0, 8)
        self.l1_extension = field(registers.read(L1ACE_REG), 8, 12)
        self.tr_gain = field(registers.read(TR_REG), 0, 8)
        self.tr_limit = min(field(registers.read(TR_REG), 8, 12), 2047)
        self.outer = outer_levels(registers)


# ----------------------------------------------------------------
# Carrier mapper
# ----------------------------------------------------------------

def k_max(extended):
    return K_MAX_EXTENDED if extended else K_MAX_NORMAL


def reference_bits(count):
    state = 0x7FF
    bits = []
    for _ in range(count):
        bits.append(state & 1)
        feedback = (state & 1) ^ ((state >> 2) & 1)
        state = (feedback << 10) | (state >> 1)
    return bits


REFERENCE = reference_bits(K_MAX_EXTENDED + 1)


def bin_of(carrier, extended):
    return (carrier - k_max(extended) // 2) % FFT_SIZE


def null_words(extended):
    """Buffer words whose two bins hold no carrier. The design neither
    writes nor reads them, and the loop sends them as null cells."""
    used = {bin_of(k, extended) for k in range(k_max(extended) + 1)}
    return {w for w in range(FFT_SIZE // 2) if 2 * w not in used and 2 * w + 1 not in used}


def saturate12(value):
    return max(-2048, min(2047, value))


def negate12(value):
    return saturate12(-value)


def reserved_shift(settings, symbol):
    """Shift of the data symbols' reserved set: Dx ((l + K_ext / Dx) mod Dy)."""
    dx, dy, _ = PATTERNS[settings.pattern]
    offset = K_EXT // dx if settings.extended else 0
    return dx * ((symbol + offset) % dy)


def p2_layout(settings, symbol):
    top = k_max(settings.extended)
    k_ext = K_EXT if settings.extended else 0
    reserved = {r + k_ext for r in RESERVED_P2}
    miso_pilots = {k_ext + 1, k_ext + 2, top - k_ext - 1, top - k_ext - 2}
    first = 0 if settings.extended else K_EXT
    pn = PN[symbol]
    layout = []
    for k in range(top + 1):
        sign = 1 - 2 * (REFERENCE[k + first] ^ pn)
        partner = k + 1 if k % 3 == 1 else k - 1
        if k % 3 == 0:
            inverted = settings.miso and k % 6 == 3
            layout.append(("pilot", A_P2 * sign * (-1 if inverted else 1)))
        elif k < k_ext or k > top - k_ext or k in miso_pilots:
            layout.append(("pilot", A_P2 * sign))
        elif k in reserved:
            layout.append(("reserved", 0) if settings.tr_en else ("pilot", 0))
        elif partner in reserved:
            layout.append(("pilot", A_P2 * sign))
        else:
            layout.append(("cell", 0))
    return layout


def data_layout(settings, symbol):
    top = k_max(settings.extended)
    k_ext = K_EXT if settings.extended else 0
    continual = set(CONTINUAL[settings.pattern])
    if settings.extended:
        continual |= set(CONTINUAL_EXTENDED[settings.pattern])
    shift = reserved_shift(settings, symbol)
    reserved = {r + shift for r in RESERVED_DATA} if settings.tr_en else set()
    dx, dy, a_sp = PATTERNS[settings.pattern]
    first = 0 if settings.extended else K_EXT
    pn = PN[symbol]
    layout = []
    for k in range(top + 1):
        sign = 1 - 2 * (REFERENCE[k + first] ^ pn)
        bearing_odd = k % dx == 0 and (k // dx) % 2 == 1
        if k == 0 or k == top:
            inverted = settings.miso and symbol % 2 == 1
            layout.append(("pilot", a_sp * sign * (-1 if inverted else 1)))
        elif (k - k_ext) % (dx * dy) == dx * (symbol % dy):
            inverted = settings.miso and bearing_odd
            layout.append(("pilot", a_sp * sign * (-1 if inverted else 1)))
        elif k in continual:
            inverted = settings.miso and bearing_odd
            layout.append(("pilot", A_CP * sign * (-1 if inverted else 1)))
        elif k in reserved:
            layout.append(("reserved", 0))
        else:
            layout.append(("cell", 0))
    return layout


def closing_layout(settings, symbol):
    """Frame closing symbol: edge pilots and a pilot on every carrier with
    k mod Dx = 0, all at A_SP, and with TR the P2 reserved set."""
    top = k_max(settings.extended)
    k_ext = K_EXT if settings.extended else 0
    reserved = {r + k_ext for r in RESERVED_P2} if settings.tr_en else set()
    dx, _, a_sp = PATTERNS[settings.pattern]
    first = 0 if settings.extended else K_EXT
    pn = PN[symbol]
    layout = []
    for k in range(top + 1):
        sign = 1 - 2 * (REFERENCE[k + first] ^ pn)
        if k == 0 or k == top:
            inverted = settings.miso and symbol % 2 == 1
            layout.append(("pilot", a_sp * sign * (-1 if inverted else 1)))
        elif k % dx == 0:
            inverted = settings.miso and (k // dx) % 2 == 1
            layout.append(("pilot", a_sp * sign * (-1 if inverted else 1)))
        elif k in reserved:
            layout.append(("reserved", 0))
        else:
            layout.append(("cell", 0))
    return layout


def carrier_layout(settings, symbol):
    """Per carrier: ('pilot', value), ('reserved', 0) or ('cell', 0).

    A P2 reserved carrier with TR off is a zero of class unchanged, kept
    here as a pilot of value zero.
    """
    if symbol < P2_SYMBOLS:
        return p2_layout(settings, symbol)
    if settings.closes(symbol):
        return closing_layout(settings, symbol)
    return data_layout(settings, symbol)


_layout_cache = {}


def cached_layout(settings, symbol):
    key = (settings.key(), symbol)
    if key not in _layout_cache:
        _layout_cache[key] = carrier_layout(settings, symbol)
    return _layout_cache[key]


_count_cache = {}


def cell_positions(settings, symbol):
    key = (settings.key(), symbol)
    if key not in _count_cache:
        _count_cache[key] = sum(1 for entry in cached_layout(settings, symbol) if entry[0] == "cell")
    return _count_cache[key]


def cell_class(cell, settings, in_p2):
    """Class and constellation field of an input cell."""
    kind, const, rotated = cell["kind"], cell["const"], cell["rotated"]
    if kind == KIND_L1 and in_p2 and const in (BPSK, QPSK, QAM16, QAM64) and settings.l1ace_en:
        return L1ACE, {QPSK: 0, QAM16: 1, QAM64: 2, BPSK: 3}[const]
    if kind == KIND_DATA and not rotated and const in (QPSK, QAM16, QAM64, QAM256) and settings.ace_en:
        return ACE, const - 1
    return UNCHANGED, 0


def make_tag(source, value_i, value_q, settings, in_p2):
    cls, constellation = cell_class(source, settings, in_p2)
    if cls in (ACE, L1ACE):
        outer = settings.outer[source["const"]]
        extend_i = int(abs(value_i) >= outer)
        extend_q = int(abs(value_q) >= outer)
        if cls == L1ACE and source["const"] == BPSK:
            extend_q = 0
    else:
        constellation, extend_i, extend_q = 0, 0, 0
    return cls | (constellation << 2) | (extend_i << 4) | (extend_q << 5)


class Symbol:
    def __init__(self, index, settings, bins):
        self.index = index
        self.settings = settings
        self.bins = bins  # per bin: [I, Q, tag]

    @property
    def frame_flag(self):
        return int(self.index == 0)


def build_symbol(settings, symbol, cells):
    layout = cached_layout(settings, symbol)
    in_p2 = symbol < P2_SYMBOLS
    positions = [k for k, entry in enumerate(layout) if entry[0] == "cell"]
    assert len(cells) == len(positions)

    # written values and tag sources
    written = []
    if settings.miso:
        for first in range(0, len(cells) - 1, 2):
            e0, e1 = cells[first], cells[first + 1]
            written.append((negate12(e1["i"]), e1["q"], e1))
            written.append((e0["i"], negate12(e0["q"]), e0))
        if len(cells) % 2:
            last = cells[-1]
            written.append((last["i"], last["q"], last))
    else:
        written = [(cell["i"], cell["q"], cell) for cell in cells]

    bins = [[0, 0, 0] for _ in range(FFT_SIZE)]
    for k, entry in enumerate(layout):
        target = bin_of(k, settings.extended)
        if entry[0] == "pilot":
            bins[target] = [entry[1], 0, 0]
        elif entry[0] == "reserved":
            bins[target] = [0, 0, TR]
    for k, (value_i, value_q, source) in zip(positions, written):
        tag = make_tag(source, value_i, value_q, settings, in_p2)
        bins[bin_of(k, settings.extended)] = [value_i, value_q, tag]
    return Symbol(symbol, settings, bins)


class Mapper:
    """Takes input cells in order and returns the symbols they complete."""

    def __init__(self):
        self.synchronized = False
        self.settings = None
        self.symbol = 0
        self.cells = []
        self.frames_started = 0
        self.frame_wraps = 0
        self.discarded = 0
        self.abandoned = 0

    def accept(self, cell, registers):
        if not self.synchronized:
            if not cell["frame_start"]:
                self.discarded += 1
                return None
            self.synchronized = True
        if cell["frame_start"]:
            if self.cells:
                self.abandoned += 1
            self.settings = MapperSettings(registers)
            self.symbol = 0
            self.cells = []
            self.frames_started += 1
        self.cells.append(cell)
        if len(self.cells) < cell_positions(self.settings, self.symbol):
            return None
        done = build_symbol(self.settings, self.symbol, self.cells)
        self.cells = []
        if self.symbol == self.settings.data_symbols + P2_SYMBOLS - 1:
            self.symbol = 0
            self.frame_wraps += 1
        else:
            self.symbol += 1
        return done

    def cells_needed(self):
        """Cells still missing in the symbol being filled."""
        return cell_positions(self.settings, self.symbol) - len(self.cells)


# ----------------------------------------------------------------
# Clipper
# ----------------------------------------------------------------

def _rom_entry(index):
    # round(65536 / sqrt(index)) in integers: the largest r with
    # index * (2r - 1)^2 <= 4 * 65536^2
    target = 4 * 65536 * 65536
    value = int(65536 / math.sqrt(index))
    while index * (2 * value + 1) ** 2 <= target:
        value += 1
    while index * (2 * value - 1) ** 2 > target:
        value -= 1
    return value


CLIP_ROM = {index: _rom_entry(index) for index in range(16, 64)}


def is_clipped(value_i, value_q, level):
    return level != 0 and value_i * value_i + value_q * value_q > level * level


def clip(value_i, value_q, level):
    power = value_i * value_i + value_q * value_q
    if not is_clipped(value_i, value_q, level):
        return 0, 0
    exponent = power.bit_length() - 1
    even = exponent & ~1
    if even >= 4:
        index = power >> (even - 4)
    else:
        index = power << (4 - even)
    assert 16 <= index <= 63
    scale = min((level * CLIP_ROM[index]) >> (2 + even // 2), 4096)
    gain = 4096 - scale
    residue_i = min(-((value_i * gain) >> 12), 2047)
    residue_q = min(-((value_q * gain) >> 12), 2047)
    return residue_i, residue_q


# ----------------------------------------------------------------
# Projector
# ----------------------------------------------------------------

def _extend_axis(x, d, flag, limit):
    if not flag or d == 0 or x == 0 or (x > 0) != (d > 0):
        return x
    magnitude = max(abs(x), min(abs(x) + abs(d), limit))
    return magnitude if x > 0 else -magnitude


def project(cell, correction, settings):
    value_i, value_q, tag = cell
    cls = tag & 3
    if cls == UNCHANGED:
        return cell
    corr_i, corr_q = correction
    if cls == TR:
        limit = settings.tr_limit
        new_i = max(-limit, min(limit, value_i + ((settings.tr_gain * corr_i) >> 7)))
        new_q = max(-limit, min(limit, value_q + ((settings.tr_gain * corr_q) >> 7)))
        return [new_i, new_q, tag]
    constellation = (tag >> 2) & 3
    if cls == ACE:
        gain, extension = settings.ace_gain, settings.ace_extension
        outer = settings.outer[constellation + 1]
    else:
        gain, extension = settings.l1_gain, settings.l1_extension
        outer = settings.outer[(QPSK, QAM16, QAM64, BPSK)[constellation]]
    limit = min(outer + extension, 2047)
    new_i = _extend_axis(value_i, (gain * corr_i) >> 7, (tag >> 4) & 1, limit)
    new_q = _extend_axis(value_q, (gain * corr_q) >> 7, (tag >> 5) & 1, limit)
    return [new_i, new_q, tag]


# ----------------------------------------------------------------
# Loop
# ----------------------------------------------------------------

def pack_bin(value_i, value_q):
    return (value_i & 0xFFF) | ((value_q & 0xFFF) << 12)


class Pass:
    def __init__(self, kind, iteration, bins, clipped=None):
        self.kind = kind            # "sym", "res" or "out"
        self.iteration = iteration
        self.bins = bins            # packed 24-bit values in bin order
        self.clipped = clipped      # clipped samples of a residue pass

    def words(self):
        return [self.bins[2 * w] | (self.bins[2 * w + 1] << 24) for w in range(FFT_SIZE // 2)]


# The projector presents a word's write six cycles after the cycle in
# which its last correction was taken. A correction restart drops every
# read-modify-write whose write has not been presented.
PROJECTOR_DELAY = 6


def project_pass(cells, residues, settings, rotation=0, restart=None, lanes=2):
    """Project one correction pass into cells, in place.

    restart is the bin at which the pass was restarted, or None. The
    words taken before the restart are projected as far as their writes
    were presented, and the pass then runs from bin 0.
    """
    if restart is not None:
        restart_cycle = restart // lanes
        for word in range(restart // 2):
            trigger = word if lanes == 2 else 2 * word + 1
            if trigger < restart_cycle - PROJECTOR_DELAY:
                for target in (2 * word, 2 * word + 1):
                    cells[target] = project(cells[target], residues[(target + rotation) % FFT_SIZE], settings)
    for target in range(FFT_SIZE):
        cells[target] = project(cells[target], residues[(target + rotation) % FFT_SIZE], settings)


def run_loop(symbol, settings, rotation=0, corr_restarts=None, lanes=2, time_fill=None):
    """Passes of one symbol through the loop.

    The neighbor returns time samples equal to the symbol pass, with
    time_fill (I, Q) in place of each zero sample if it is given. Its
    correction for bin b is the residue of bin (b + rotation) mod 8192.
    corr_restarts maps an iteration to the even bin at which the
    correction pass was restarted.
    """
    corr_restarts = corr_restarts or {}
    cells = [list(cell) for cell in symbol.bins]
    passes = []
    for iteration in range(settings.iterations):
        passes.append(Pass("sym", iteration, [pack_bin(c[0], c[1]) for c in cells]))
        samples = [c[:2] if (c[0] or c[1]) or time_fill is None else time_fill for c in cells]
        residues = [clip(value_i, value_q, settings.level) for value_i, value_q in samples]
        clipped = sum(1 for value_i, value_q in samples if is_clipped(value_i, value_q, settings.level))
        passes.append(Pass("res", iteration, [pack_bin(r[0], r[1]) for r in residues], clipped))
        project_pass(cells, residues, settings, rotation, corr_restarts.get(iteration), lanes)
    passes.append(Pass("out", settings.iterations, [pack_bin(c[0], c[1]) for c in cells]))
    return passes


def clipped_count(passes):
    """CLIPPED after a symbol: the count of its last time pass. The time
    samples equal the symbol pass, so a restarted pass counts the same."""
    return [entry for entry in passes if entry.kind == "res"][-1].clipped


def signature(bins):
    """FNV-1a over the 24-bit bin values of a pass, 64 bits."""
    value = 0xCBF29CE484222325
    for entry in bins:
        value = ((value ^ entry) * 0x100000001B3) & 0xFFFFFFFFFFFFFFFF
    return value


# ----------------------------------------------------------------
# Memory BIST
# ----------------------------------------------------------------

BIST_START, BIST_STATUS, BIST_FIRST = 0x060, 0x064, 0x068
BIST_KEY = 0x0B157E57
BIST_KEY_BITS = 0x0FFFFFFF

# read-only or write-only, so no bit is writable
BIST_REGISTERS = {BIST_START: 0, BIST_STATUS: 0, BIST_FIRST: 0}

SRAMS = 8
SRAM_WORDS = 1024
BUFFER_WORDS = 4096
WORD_ONES = (1 << 64) - 1
ELEMENT_WAIT = 4

# March C-: order and operations of each element
MARCH = (("up", ("w0",)), ("up", ("r0", "w1")), ("up", ("r1", "w0")),
         ("down", ("r0", "w1")), ("down", ("r1", "w0")), ("up", ("r0",)))
BACKGROUNDS = 2
BACKGROUND_CYCLES = sum(len(operations) for _, operations in MARCH) * BUFFER_WORDS + len(MARCH) * ELEMENT_WAIT

# busy reads 1 from the cycle after the core access of the accepted start write
BIST_CYCLES = BACKGROUNDS * BACKGROUND_CYCLES


def background_word(background, address):
    """Value 0 of a word: all zeros, or the checkerboard, bit i = (i mod 2) XOR (a mod 2)."""
    if background == 0:
        return 0
    return 0x5555555555555555 if address % 2 else 0xAAAAAAAAAAAAAAAA


def element_cycle(element, word, operation):
    """Cycle of an operation inside one background, from the first operation of M0."""
    cycle = 0
    for number in range(element):
        cycle += len(MARCH[number][1]) * BUFFER_WORDS + ELEMENT_WAIT
    order, operations = MARCH[element]
    position = word if order == "up" else BUFFER_WORDS - 1 - word
    return cycle + position * len(operations) + operation


# ----------------------------------------------------------------
# SRAM faults
# ----------------------------------------------------------------

# fields after the kind and the SRAM: cell faults take an address and a bit, an alias
# two addresses, couplings an aggressor cell and a victim cell
FAULT_KINDS = {
    "stuck0": "cell", "stuck1": "cell", "transition_rise": "cell", "transition_fall": "cell",
    "alias": "alias",
    "invert_rise": "coupling", "invert_fall": "coupling", "set0_rise": "coupling", "set1_rise": "coupling",
    "set0_fall": "coupling", "set1_fall": "coupling",
    "state0_0": "state", "state0_1": "state", "state1_0": "state", "state1_1": "state",
}


class SramFault:
    """A fault of the bench's SRAM model, written as one entry of +sram_fault."""

    def __init__(self, kind, sram, word, bit=0, word2=0, bit2=0, start_ns=None, end_ns=None):
        assert kind in FAULT_KINDS and 0 <= sram < SRAMS
        assert 0 <= word < SRAM_WORDS and 0 <= word2 < SRAM_WORDS and 0 <= bit < 64 and 0 <= bit2 < 64
        self.kind = kind
        self.sram = sram
        self.word = word
        self.bit = bit
        self.word2 = word2
        self.bit2 = bit2
        self.start_ns = start_ns
        self.end_ns = end_ns

    @property
    def family(self):
        return FAULT_KINDS[self.kind]

    def plusarg(self):
        if self.family == "cell":
            fields = [self.kind, self.sram, self.word, self.bit]
        elif self.family == "alias":
            fields = [self.kind, self.sram, self.word, self.word2]
        else:
            fields = [self.kind, self.sram, self.word, self.bit, self.word2, self.bit2]
        if self.start_ns is not None or self.end_ns is not None:
            fields.append(self.start_ns or 0)
        if self.end_ns is not None:
            fields.append(self.end_ns)
        return ",".join(str(field) for field in fields)

    def active(self, time_ns):
        return ((self.start_ns is None or time_ns >= self.start_ns)
                and (self.end_ns is None or time_ns < self.end_ns))

    def covers(self, start_ns, end_ns):
        """True if active over the whole interval, False if over none of it."""
        first, last = self.active(start_ns), self.active(end_ns)
        inside = [boundary for boundary in (self.start_ns, self.end_ns)
                  if boundary is not None and start_ns < boundary <= end_ns]
        assert first == last and not inside, f"fault {self.plusarg()} changes inside {start_ns} to {end_ns} ns"
        return first


def fault_plusarg(faults):
    return "/".join(fault.plusarg() for fault in faults) if faults else "none"


class SramArray:
    """One macro with its active faults, as the bench's SRAM model holds it."""

    def __init__(self, contents, faults):
        self.memory = list(contents)
        self.faults = list(faults)

    def selected(self, word):
        for fault in self.faults:
            if fault.kind == "alias" and fault.word == word:
                return fault.word2
        return word

    def set_bit(self, word, bit, value):
        if value:
            self.memory[word] |= 1 << bit
        else:
            self.memory[word] &= ~(1 << bit) & WORD_ONES

    def force_stuck(self, word):
        for fault in self.faults:
            if fault.word == word and fault.kind in ("stuck0", "stuck1"):
                self.set_bit(word, fault.bit, fault.kind == "stuck1")

    def force_states(self):
        for fault in self.faults:
            if fault.family == "state":
                held = int(fault.kind[5])
                if (self.memory[fault.word] >> fault.bit) & 1 == held:
                    self.set_bit(fault.word2, fault.bit2, int(fault.kind[7]))
                    self.force_stuck(fault.word2)

    def write(self, address, data):
        word = self.selected(address)
        self.force_states()
        self.force_stuck(word)
        before = self.memory[word]
        after = data
        for fault in self.faults:
            if fault.word != word:
                continue
            old = (before >> fault.bit) & 1
            if fault.kind == "transition_rise" and old == 0:
                after &= ~(1 << fault.bit) & WORD_ONES
            elif fault.kind == "transition_fall" and old == 1:
                after |= 1 << fault.bit
        self.memory[word] = after
        self.force_stuck(word)
        for fault in self.faults:
            if fault.family != "coupling" or fault.word != word:
                continue
            old = (before >> fault.bit) & 1
            new = (self.memory[word] >> fault.bit) & 1
            moved = (old, new) == ((0, 1) if fault.kind.endswith("rise") else (1, 0))
            if moved:
                victim = (self.memory[fault.word2] >> fault.bit2) & 1
                value = 1 - victim if fault.kind.startswith("invert") else int(fault.kind[3])
                self.set_bit(fault.word2, fault.bit2, value)
            self.force_stuck(fault.word2)
        self.force_states()

    def read(self, address):
        word = self.selected(address)
        self.force_states()
        self.force_stuck(word)
        return self.memory[word]


class BistFail:
    def __init__(self, sram, address, background, element, cycle):
        self.sram = sram
        self.address = address
        self.background = background
        self.element = element
        self.cycle = cycle

    def order(self):
        return (self.cycle, self.sram)

    def register(self):
        return (self.address | (self.sram << 10) | (self.background << 13) | (self.element << 14)
                | (1 << 31))


def march_sram(sram, contents, faults):
    """March C- over the two backgrounds on one SRAM. Returns its first fail or None, and the
    contents that it leaves."""
    array = SramArray(contents, faults)
    first = None
    for background in range(BACKGROUNDS):
        for element, (order, operations) in enumerate(MARCH):
            addresses = range(SRAM_WORDS) if order == "up" else range(SRAM_WORDS - 1, -1, -1)
            for address in addresses:
                zero = background_word(background, address)
                for number, operation in enumerate(operations):
                    value = zero if operation[1] == "0" else zero ^ WORD_ONES
                    if operation[0] == "w":
                        array.write(address, value)
                    elif array.read(address) != value and first is None:
                        word = 4 * address + sram % 4
                        cycle = background * BACKGROUND_CYCLES + element_cycle(element, word, number)
                        first = BistFail(sram, address, background, element, cycle)
    return first, array.memory


class BistResult:
    def __init__(self, fails):
        self.flags = 0
        for fail in fails:
            self.flags |= 1 << fail.sram
        # one operation reaches both buffers in one cycle, and buffer A is recorded first
        self.first = min(fails, key=BistFail.order) if fails else None

    def status(self):
        return 0x2 | (0x4 if self.flags else 0) | (self.flags << 8)

    def first_register(self):
        return self.first.register() if self.first else 0


def checkerboard():
    return [background_word(1, address) for address in range(SRAM_WORDS)]


class Bist:
    """BIST registers, mode rules and the SRAMs' contents between tests.

    The contents of an SRAM are None where they are unknown: at power-up, after a test that
    a reset abandoned, and after a symbol was written.
    """

    def __init__(self):
        self.contents = [None] * SRAMS
        self.reset()

    def reset(self):
        self.busy = 0
        self.done = 0
        self.refused = 0
        self.flags = 0
        self.first = 0

    def status(self):
        return (self.busy | (self.done << 1) | ((1 if self.flags else 0) << 2) | (self.refused << 3)
                | (self.flags << 8))

    def read(self, address):
        return {BIST_STATUS: self.status(), BIST_FIRST: self.first}.get(address, 0)

    def write_start(self, data, enable=0, loop_busy=0, scan_mode=0):
        """A write to BIST_START. Returns True if it starts a test. A symbol held in a buffer
        does not refuse it, and is discarded."""
        if data & BIST_KEY_BITS != BIST_KEY:
            return False
        if self.busy or enable or loop_busy or scan_mode:
            self.refused = 1
            self.done = 0
            return False
        self.busy = 1
        self.done = 0
        self.refused = 0
        self.flags = 0
        self.first = 0
        return True

    def finish(self, faults, start_ns, end_ns):
        """Runs the test with the faults active over it, and ends it."""
        assert self.busy
        fails = []
        for sram in range(SRAMS):
            active = [fault for fault in faults if fault.sram == sram and fault.covers(start_ns, end_ns)]
            if not active:
                self.contents[sram] = checkerboard()
                continue
            outcomes = [march_sram(sram, fill, active) for fill in initial_fills(self.contents[sram])]
            records = {(fail.register(), fail.cycle) if fail else None for fail, _ in outcomes}
            assert len(records) == 1, f"SRAM {sram}: the first fail depends on the contents before the test"
            fail = outcomes[0][0]
            same = all(contents == outcomes[0][1] for _, contents in outcomes)
            self.contents[sram] = outcomes[0][1] if same else None
            if fail:
                fails.append(fail)
        result = BistResult(fails)
        self.busy = 0
        self.done = 1
        self.flags = result.flags
        self.first = result.first_register()
        return result

    def abandon(self, core_reset=True, faults=(), start_ns=0, cycles=0):
        """A test cut short: a core reset clears every register, scan_mode only busy and done,
        and the flags and the record keep the fails of the test's first cycles."""
        if core_reset:
            self.reset()
        else:
            fails = []
            for sram in range(SRAMS):
                active = [fault for fault in faults if fault.sram == sram and fault.covers(start_ns, start_ns)]
                fail = march_sram(sram, initial_fills(self.contents[sram])[0], active)[0] if active else None
                if fail:
                    assert abs(fail.cycle - cycles) > 2000, f"SRAM {sram} fails too near the abandonment"
                    if fail.cycle < cycles:
                        fails.append(fail)
            result = BistResult(fails)
            self.busy = 0
            self.done = 0
            self.flags = result.flags
            self.first = result.first_register()
        self.contents = [None] * SRAMS

    def symbol_written(self):
        self.contents = [None] * SRAMS


def initial_fills(contents):
    """Contents to try where they are unknown."""
    if contents is not None:
        return [contents]
    fills = [[0] * SRAM_WORDS, [WORD_ONES] * SRAM_WORDS, checkerboard(),
             [value ^ WORD_ONES for value in checkerboard()]]
    state = 0x9E3779B97F4A7C15
    fill = []
    for _ in range(SRAM_WORDS):
        state = (state * 6364136223846793005 + 1442695040888963407) & WORD_ONES
        fill.append(state)
    fills.append(fill)
    return fills


# ----------------------------------------------------------------
# Cell packing for the bench
# ----------------------------------------------------------------

def pack_cell(cell):
    return ((cell["i"] & 0xFFF)
            | ((cell["q"] & 0xFFF) << 12)
            | (cell["kind"] << 24)
            | (cell["const"] << 26)
            | (cell["rotated"] << 29)
            | (cell["frame_start"] << 30))


def _self_test():
    assert CLIP_ROM[16] == 16384 and CLIP_ROM[64 - 1] == 8257
    assert clip(100, 0, 0) == (0, 0)
    assert clip(1000, 0, 500)[0] < 0
    assert not is_clipped(896, 0, 896) and is_clipped(897, 0, 896) and not is_clipped(2047, 2047, 0)
    assert REFERENCE[:3] == [1, 1, 1]
    for pattern in PATTERNS:
        for extended in (0, 1):
            registers = Registers()
            registers.write(CONTROL, (pattern << 3) | (extended << 2) | 0x700)
            settings = MapperSettings(registers)
            for symbol in range(4):
                layout = carrier_layout(settings, symbol)
                assert len(layout) == k_max(extended) + 1
    assert BIST_CYCLES == 81968
    assert background_word(1, 0) >> 1 & 1 and not background_word(1, 1) >> 1 & 1
    clean, contents = march_sram(0, [0] * SRAM_WORDS, [])
    assert clean is None and contents == checkerboard()
    stuck, _ = march_sram(5, checkerboard(), [SramFault("stuck1", 5, 3, 63)])
    assert (stuck.address, stuck.background, stuck.element) == (3, 0, 1)
    falling, _ = march_sram(1, checkerboard(), [SramFault("transition_fall", 1, 1023, 31)])
    assert (falling.address, falling.element) == (1023, 3)
    paired, _ = march_sram(2, checkerboard(), [SramFault("set1_rise", 2, 8, 4, 8, 6)])
    assert paired is None
    print("model self-test passed")


if __name__ == "__main__":
    _self_test()
