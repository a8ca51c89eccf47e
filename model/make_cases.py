#!/usr/bin/env python3
# ----------------------------------------------------------------
# make_cases.py
# Writes the testbench vector files into tests/cases
# ----------------------------------------------------------------

import argparse
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import tarvos_model as model  # noqa: E402
from tarvos_model import (ACE_REG, CLIP, CONTROL, DROPPED, FRAME, FRAMES, ID,  # noqa: E402
                          L1ACE_REG, OUTER0, OUTER1, OUTER2, STATUS, SYMBOLS, TR_REG)

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

ROTATION = 2474          # bins between a correction and the residue it carries

# cells that moved and samples that were clipped, over every symbol written at two lanes
TALLY = {"extended": [0, 0], "tones": [0, 0], "clipped": [0, 0]}
SIZE_LIMIT = 8_000_000
RESET_NS = 80            # minimum reset length in functional mode

# ----------------------------------------------------------------
# Constellations
# ----------------------------------------------------------------

LEVELS = {
    model.BPSK: [512],
    model.QPSK: [362],
    model.QAM16: [162, 486],
    model.QAM64: [79, 237, 395, 553],
    model.QAM256: [39, 118, 196, 275, 353, 432, 510, 589],
}
OUTER = {constellation: levels[-1] for constellation, levels in LEVELS.items()}


def outer_registers(scale=1.0):
    def level(constellation):
        return min(4095, int(OUTER[constellation] * scale))
    return {
        OUTER0: level(model.QPSK) | (level(model.QAM16) << 16),
        OUTER1: level(model.QAM64) | (level(model.QAM256) << 16),
        OUTER2: level(model.BPSK),
    }


def control(enable=1, miso=0, extended=0, pattern=0, iterations=1, ace=1, l1ace=1, tr=1):
    return (enable | (miso << 1) | (extended << 2) | (pattern << 3) | (iterations << 6)
            | (ace << 8) | (l1ace << 9) | (tr << 10))


def gain_register(gain, extension):
    return (gain & 0xFF) | ((extension & 0xFFF) << 8)


class CellSource:
    """Seeded cells: legal constellation points with a few extremes."""

    def __init__(self, seed, profile):
        self.random = random.Random(seed)
        self.profile = profile
        self.plp_left = 0
        self.plp = None

    def point(self, constellation):
        levels = LEVELS[constellation]
        value_i = self.random.choice(levels) * self.random.choice((-1, 1))
        if constellation == model.BPSK:
            return value_i, 0
        value_q = self.random.choice(levels) * self.random.choice((-1, 1))
        return value_i, value_q

    def rotated(self, constellation):
        value_i, value_q = self.point(constellation)
        angle = math.radians(16.8)
        rotated_i = round(value_i * math.cos(angle) - value_q * math.sin(angle))
        rotated_q = round(value_i * math.sin(angle) + value_q * math.cos(angle))
        return model.saturate12(rotated_i), model.saturate12(rotated_q)

    def next_plp(self):
        constellation = self.random.choice((model.QPSK, model.QAM16, model.QAM64, model.QAM256,
                                            model.QAM256, model.QAM64, model.BPSK, 5))
        rotated = int(self.random.random() < self.profile.get("rotated", 0.2))
        self.plp = (constellation, rotated)
        self.plp_left = self.random.randint(200, 1500)

    def cell(self, symbol, position, frame_start):
        profile = self.profile
        if symbol < model.P2_SYMBOLS and position < profile.get("l1_cells", (0, 0))[symbol]:
            kind = model.KIND_L1
            if position < profile.get("l1_bpsk", 0) and symbol == 0:
                constellation = model.BPSK
            else:
                constellation = self.random.choice((model.QPSK, model.QAM16, model.QAM64,
                                                    model.QAM64, model.BPSK, model.QAM256))
            value_i, value_q = self.point(constellation)
            if constellation == model.BPSK and "bpsk_q" in profile:
                value_q = self.random.choice(profile["bpsk_q"])
            rotated = int(self.random.random() < 0.05)
        elif "crafted" in profile and self.random.random() < profile["crafted"][0]:
            kind = model.KIND_DATA
            constellation = 5
            value_i, value_q = self.random.choice(profile["crafted"][1])
            rotated = 0
        elif self.random.random() < profile.get("dummy", 0.05):
            kind = self.random.choice((model.KIND_DUMMY, model.KIND_DUMMY3))
            constellation = self.random.randint(0, 7)
            value_i, value_q = self.point(model.BPSK)
            rotated = 0
        else:
            if self.plp_left == 0:
                self.next_plp()
            self.plp_left -= 1
            kind = model.KIND_DATA
            constellation, rotated = self.plp
            if constellation > model.QAM256:
                constellation = self.random.randint(5, 7)
                if self.random.random() < 0.02:
                    value_i = self.random.choice((-2048, 2047, -2047))
                    value_q = self.random.choice((-2048, 2047, 0))
                else:
                    value_i = self.random.randint(-900, 900)
                    value_q = self.random.randint(-900, 900)
            elif rotated:
                value_i, value_q = self.rotated(constellation)
            else:
                value_i, value_q = self.point(constellation)
        return {"i": value_i, "q": value_q, "kind": kind, "const": constellation,
                "rotated": rotated, "frame_start": int(frame_start)}

    def junk(self):
        value_i, value_q = self.point(model.QAM64)
        return {"i": value_i, "q": value_q, "kind": model.KIND_DATA, "const": model.QAM64,
                "rotated": 0, "frame_start": 0}


# ----------------------------------------------------------------
# Case builder
# ----------------------------------------------------------------

class Segment:
    def __init__(self, number, source):
        self.number = number
        self.source = source
        self.cells = []
        self.runs = []            # ("cells", list) or ("repeat", count, block), as written
        self.mapper = model.Mapper()
        self.mapper_registers = model.Registers()
        self.loop_writes = []     # (first symbol, address, data)
        self.symbols = []
        self.corr_restarts = {}   # symbol: {iteration: bin}
        self.time_fill = {}       # symbol: (I, Q) returned for each zero time sample
        self.requests = 0
        self.full = set()         # (symbol, kind, iteration) stored in full


class Case:
    def __init__(self, name, description, seed, profile, rotation=ROTATION):
        self.name = name
        self.description = description
        self.seed = seed
        self.profile = profile
        self.rotation = rotation
        self.script = []
        self.segments = []
        self.registers = model.Registers()
        self.segment = None

    # script
    def emit(self, *words):
        self.script.append(" ".join(str(word) for word in words))

    def comment(self, text):
        self.script.append("# " + text)

    def new_segment(self, junk=0):
        number = len(self.segments)
        source = CellSource(self.seed * 100 + number, self.profile)
        self.segment = Segment(number, source)
        self.segments.append(self.segment)
        self.registers = model.Registers()
        self.emit("segment", number)
        for _ in range(junk):
            self.add_cell(source.junk())
        return self.segment

    def reset(self, which, length=RESET_NS):
        self.emit("reset", which, length)

    # registers
    def write(self, address, data, mapper_from=None, loop_from=None):
        old = self.registers.copy()
        self.registers.write(address, data)
        new = self.registers
        changed_mapper = model.MapperSettings(old).key() != model.MapperSettings(new).key()
        changed_loop = vars(model.LoopSettings(old)) != vars(model.LoopSettings(new))
        if changed_mapper:
            assert mapper_from == len(self.segment.cells), "mapper write away from its gate"
        if changed_loop:
            assert loop_from is not None, "loop write without a take position"
        self.segment.mapper_registers.write(address, data)
        if loop_from is not None:
            self.segment.loop_writes.append((loop_from, address, data))
        self.emit("write", f"{address:03x}", f"{data:08x}")

    def setup(self, values, loop_from=0):
        for address, data in values:
            self.write(address, data, mapper_from=len(self.segment.cells), loop_from=loop_from)

    def read(self, address, expect, mask=0xFFFFFFFF):
        self.emit("read", f"{address:03x}", f"{expect:08x}", f"{mask:08x}")

    def readset(self, address, values, mask=0xFFFFFFFF):
        self.emit("readset", f"{address:03x}", f"{mask:08x}", len(values),
                  *[f"{value:08x}" for value in values])

    # cells
    def add_cell(self, cell):
        runs = self.segment.runs
        if not runs or runs[-1][0] != "cells":
            runs.append(("cells", []))
        runs[-1][1].append(cell)
        return self.feed(cell)

    def feed(self, cell):
        segment = self.segment
        segment.cells.append(cell)
        done = segment.mapper.accept(cell, segment.mapper_registers)
        if done is not None:
            segment.symbols.append(done)
        return done

    def add_repeated(self, block, count):
        """Append count cells taken from block in turn, written as one repeat."""
        self.segment.runs.append(("repeat", count, list(block)))
        for index in range(count):
            self.feed(block[index % len(block)])

    def data_block(self, length):
        """Data cells for add_repeated, with a new PLP every 50 cells."""
        source = self.segment.source
        block = []
        for position in range(length):
            if position % 50 == 0:
                source.next_plp()
            block.append(source.cell(model.P2_SYMBOLS, position, False))
        return block

    def frame_cells(self):
        """Cells of a frame that starts with the next cell."""
        settings = model.MapperSettings(self.segment.mapper_registers)
        count = settings.data_symbols + model.P2_SYMBOLS
        return sum(model.cell_positions(settings, symbol) for symbol in range(count))

    def add_symbols(self, count, frame_start=True, stop_after_cells=None):
        """Append the cells of count symbols; the first may start a frame."""
        segment = self.segment
        source = segment.source
        first = frame_start
        produced = 0
        while produced < count:
            symbol = 0 if first else segment.mapper.symbol
            position = 0 if first else len(segment.mapper.cells)
            cell = source.cell(symbol, position, first)
            first = False
            if self.add_cell(cell) is not None:
                produced += 1
        if stop_after_cells:
            symbol = segment.mapper.symbol
            for position in range(stop_after_cells):
                self.add_cell(source.cell(symbol, position, False))

    def add_frame(self, symbols=None):
        settings_symbols = model.MapperSettings(self.segment.mapper_registers).data_symbols
        self.add_symbols(symbols or settings_symbols + model.P2_SYMBOLS)

    def here(self):
        return len(self.segment.cells)

    def gate(self, wait=True):
        self.emit("gate", len(self.segment.cells))
        if wait:
            self.emit("waitgate")
        return len(self.segment.cells)

    def waitgate(self):
        self.emit("waitgate")

    def ungate(self):
        self.emit("ungate")

    # loop
    def request(self, count):
        self.segment.requests += count
        self.emit("request", count)

    def pace(self, period, count):
        self.segment.requests += count
        self.emit("pace", period, count)

    def waitpass(self, symbol, kind, iteration=0, bin_index=0):
        self.emit("waitpass", symbol, kind, iteration, bin_index)

    def waitdone(self, symbol):
        self.emit("waitdone", symbol)

    def waitall(self):
        count = len(self.segment.symbols)
        assert self.segment.requests >= count, f"{self.name}: {count} symbols, {self.segment.requests} requests"
        self.emit("waitall")

    def restart(self, channel, symbol, iteration, bin_index):
        assert bin_index % 2 == 0
        if channel == "corr":
            self.segment.corr_restarts.setdefault(symbol, {})[iteration] = bin_index
        self.emit("restart", channel, bin_index)

    def full(self, symbol, kind, iteration=0):
        self.segment.full.add((symbol, kind, iteration))

    # expectations
    def loop_settings(self, segment, symbol):
        registers = model.Registers()
        for first, address, data in segment.loop_writes:
            if first <= symbol:
                registers.write(address, data)
        return model.LoopSettings(registers)

    def expectations(self, segment, lanes=2):
        lines = []
        for index, symbol in enumerate(segment.symbols):
            settings = self.loop_settings(segment, index)
            passes = model.run_loop(symbol, settings, self.rotation, segment.corr_restarts.get(index), lanes,
                                    segment.time_fill.get(index))
            if lanes == 2:
                self.tally(symbol, passes)
            lines.append(f"symbol {settings.iterations} {symbol.frame_flag}")
            lines.append(f"clipped {model.clipped_count(passes)}")
            for entry in passes:
                kind = entry.kind
                if (index, kind, entry.iteration) in segment.full:
                    lines.append(f"pass {kind} {entry.iteration} full")
                    lines.extend(f"{word:012x}" for word in entry.words())
                else:
                    lines.append(f"pass {kind} {entry.iteration} sig {model.signature(entry.bins):016x}")
        return lines

    @staticmethod
    def tally(symbol, passes):
        final = passes[-1].bins
        for target, (value_i, value_q, tag) in enumerate(symbol.bins):
            if tag & 3 in (model.ACE, model.L1ACE):
                entry = TALLY["extended"]
            elif tag & 3 == model.TR:
                entry = TALLY["tones"]
            else:
                continue
            entry[0] += int(final[target] != model.pack_bin(value_i, value_q))
            entry[1] += 1
        residues = passes[1].bins
        TALLY["clipped"][0] += sum(1 for value in residues if value)
        TALLY["clipped"][1] += sum(1 for value_i, value_q, _ in symbol.bins if value_i or value_q)

    def text(self, lanes=2):
        lines = [f"# Generated by model/make_cases.py for run {self.name}; regenerate with make cases",
                 f"# {self.description}",
                 f"rotation {self.rotation}"]
        for segment in self.segments:
            lines.append(f"segment {segment.number} {len(segment.cells)} {len(segment.symbols)}")
            for run in segment.runs:
                if run[0] == "repeat":
                    lines.append(f"repeat {run[1]} {len(run[2])}")
                lines.extend(f"{model.pack_cell(cell):08x}" for cell in run[-1])
            lines.extend(self.expectations(segment, lanes))
        lines.append("script")
        lines.extend(self.script)
        lines.append("end")
        return "\n".join(lines) + "\n"


# ----------------------------------------------------------------
# Common settings
# ----------------------------------------------------------------

DEFAULT_PROFILE = {"l1_cells": (2600, 900), "l1_bpsk": 1100, "dummy": 0.04, "rotated": 0.2}


def loop_values(level=450, ace=(200, 300), l1ace=(150, 250), tr=(255, 1000), outer_scale=1.0):
    values = [(CLIP, level),
              (ACE_REG, gain_register(*ace)),
              (L1ACE_REG, gain_register(*l1ace)),
              (TR_REG, gain_register(*tr))]
    values += sorted(outer_registers(outer_scale).items())
    return values


def program(case, control_value, data_symbols, loop_from=0, **loop_options):
    case.setup(loop_values(**loop_options) + [(FRAME, data_symbols)], loop_from=loop_from)
    case.setup([(CONTROL, control_value)], loop_from=loop_from)


def final_counters(case, symbols, frames=None):
    case.read(SYMBOLS, symbols)
    if frames is not None:
        case.readset(FRAMES, frames if isinstance(frames, (list, tuple)) else [frames])
    case.emit("dropped")


# ----------------------------------------------------------------
# Runs
# ----------------------------------------------------------------

def case_workload():
    case = Case("workload", "sustained workload: three iterations, back-to-back symbols", 1,
                DEFAULT_PROFILE)
    case.reset("both")
    case.new_segment(junk=3)
    program(case, control(pattern=6, iterations=3), 3)
    case.emit("figure")
    case.request(2)
    case.pace(40000, 4)
    case.add_frame()
    case.add_symbols(1)
    for symbol in (0, 2):
        case.full(symbol, "sym", 0)
    for symbol in range(6):
        case.full(symbol, "out", 3)
    case.waitall()
    final_counters(case, 6, 2)
    return case


def pattern_case(name, seed, frames):
    case = Case(name, "pilot patterns, one frame each, one iteration", seed, DEFAULT_PROFILE)
    case.reset("both")
    case.new_segment(junk=5)
    first = frames[0]
    program(case, control(**first[0]), first[1])
    case.emit("stall", 30)
    case.request(sum(data_symbols + model.P2_SYMBOLS for _, data_symbols in frames))
    total = 0
    for number, (fields, data_symbols) in enumerate(frames):
        if number:
            case.gate()
            case.write(FRAME, data_symbols, mapper_from=len(case.segment.cells))
            case.write(CONTROL, control(**fields), mapper_from=len(case.segment.cells))
            case.ungate()
        symbols = data_symbols + model.P2_SYMBOLS
        for index in range(symbols):
            if index >= model.P2_SYMBOLS:
                case.full(total + index, "out", 1)
        case.add_frame()
        total += symbols
    case.waitall()
    final_counters(case, total, len(frames))
    return case


def case_patterns_low():
    return pattern_case("patterns_low", 2, [
        (dict(pattern=0), 1),
        (dict(pattern=1, extended=1, miso=1), 1),
        (dict(pattern=2, extended=1), 1),
        (dict(pattern=3, miso=1), 2),
    ])


def case_patterns_high():
    return pattern_case("patterns_high", 3, [
        (dict(pattern=4, miso=1, extended=1), 1),
        (dict(pattern=5), 1),
        (dict(pattern=6, extended=1, miso=1, tr=0), 1),
        (dict(pattern=7), 2),
    ])


def bpsk_moves(case, index):
    """BPSK L1-ACE cells of a symbol in its first iteration: those that move on I, and those
    whose Q would move if extend Q were set (Q beyond the outer level and a Q correction of
    the same sign)."""
    segment = case.segment
    settings = case.loop_settings(segment, index)
    bins = segment.symbols[index].bins
    residues = [model.clip(cell[0], cell[1], settings.level) for cell in bins]
    moved_i = 0
    exposed_q = 0
    for target, cell in enumerate(bins):
        tag = cell[2]
        if tag & 3 != model.L1ACE or (tag >> 2) & 3 != 3:
            continue
        correction = residues[(target + case.rotation) % model.FFT_SIZE]
        if model.project(cell, correction, settings)[0] != cell[0]:
            moved_i += 1
        step = (settings.l1_gain * correction[1]) >> 7
        if abs(cell[1]) >= settings.outer[model.BPSK] and step != 0 and (step > 0) == (cell[1] > 0):
            exposed_q += 1
    return moved_i, exposed_q


def case_l1ace():
    profile = {"l1_cells": (3800, 2200), "l1_bpsk": 1800, "bpsk_q": (0, 0, 600, -600, 760, -760),
               "dummy": 0.03, "rotated": 0.3}
    case = Case("l1ace", "P2 symbols with L1-ACE, BPSK L1 cells and TR, two iterations", 4, profile)
    case.reset("both")
    case.new_segment(junk=2)
    program(case, control(pattern=2, iterations=2, ace=0), 1, l1ace=(230, 400), tr=(200, 700))
    case.request(6)
    case.add_frame()
    case.gate()
    case.write(CONTROL, control(pattern=2, iterations=2, miso=1, extended=1),
               mapper_from=len(case.segment.cells))
    case.ungate()
    case.add_frame()
    for symbol in (0, 1, 3):
        case.full(symbol, "sym", 0)
        case.full(symbol, "res", 0)
        case.full(symbol, "sym", 1)
        case.full(symbol, "out", 2)

    # BPSK L1 cells must move on I, and Q beyond the outer level must stay in place
    for symbol in (0, 3):
        moved_i, exposed_q = bpsk_moves(case, symbol)
        assert moved_i >= 20 and exposed_q >= 20, f"symbol {symbol}: BPSK L1 cells {moved_i}, {exposed_q}"
    case.waitall()
    final_counters(case, 6, 2)
    return case


# The registers case keeps the map of release 1.9, and CLOSING (release
# 1.10) has a case of its own (closing_register).
REGISTERS_CASE_MAP = {address: entry for address, entry in model.REGISTER_MAP.items()
                      if address != model.CLOSING}


def case_registers():
    case = Case("registers", "register map, latch points and enable", 5, DEFAULT_PROFILE)
    case.reset("both")
    case.new_segment(junk=4)

    # register map
    case.read(ID, model.ID_VALUE)
    for address, (reset, _) in sorted(REGISTERS_CASE_MAP.items()):
        case.read(address, reset)
    for address in (0x028, 0x03C, 0x054, 0x100, 0x800, 0xFFC):
        case.write(address, 0xFFFFFFFF)
        case.read(address, 0)
    for address, (reset, mask) in sorted(REGISTERS_CASE_MAP.items()):
        if address == CONTROL:
            continue
        case.write(address, 0xFFFFFFFF, mapper_from=case.here(), loop_from=0)
        case.read(address, mask if mask else (0 if address == DROPPED else reset))
    case.write(CONTROL, 0xFFFFFFFE, mapper_from=case.here(), loop_from=0)
    case.read(CONTROL, 0x7FE)
    case.read(STATUS, 0)
    case.write(CONTROL, 0x40, mapper_from=case.here(), loop_from=0)

    # first frame, loop settings changed after the first take
    fields = dict(pattern=1, ace=1, l1ace=0, tr=1)
    program(case, control(iterations=0, **fields), 1)
    case.request(1)

    # Mapper settings written inside symbol 1 and restored inside symbol 2 must leave the
    # whole frame on the settings of its frame start.
    passing = dict(pattern=3, miso=1, extended=1, ace=0, l1ace=1, tr=0)
    case.add_symbols(1, stop_after_cells=2500)
    case.gate()
    case.write(CONTROL, control(iterations=0, **passing), mapper_from=case.here())
    case.write(FRAME, 4, mapper_from=case.here())
    case.ungate()
    case.waitpass(0, "sym", 0, 0)
    case.read(STATUS, 0x3, 0x3)
    case.setup([(CLIP, 500), (ACE_REG, gain_register(255, 700))], loop_from=1)
    case.write(CONTROL, control(iterations=2, **passing), loop_from=1)
    case.request(2)
    case.add_symbols(1, frame_start=False, stop_after_cells=3000)
    case.gate()
    case.write(FRAME, 1, mapper_from=case.here())
    case.write(CONTROL, control(iterations=2, **fields), mapper_from=case.here())
    case.ungate()
    case.add_symbols(1, frame_start=False)

    # second frame, mapper settings written while the source is held
    case.gate()
    fields = dict(pattern=5, miso=1, ace=1, l1ace=1, tr=0)
    case.write(CONTROL, control(iterations=2, **fields), mapper_from=case.here())
    case.write(FRAME, 2, mapper_from=case.here())
    case.ungate()
    case.add_symbols(1)
    case.gate()

    # enable cleared with a request pending and a full buffer
    case.waitpass(2, "sym", 1, 4000)
    case.request(1)
    case.write(CONTROL, control(enable=0, iterations=2, **fields))
    case.emit("cycles", 30000)
    case.read(STATUS, 0x19)
    case.write(CONTROL, control(iterations=2, **fields))

    # loop settings written between the two iterations of symbol 3 act from symbol 4
    case.waitpass(3, "res", 0, 3000)
    case.setup([(CLIP, 380), (ACE_REG, gain_register(120, 300))], loop_from=4)

    # outer levels changed in mid-frame with the loop idle
    case.waitdone(3)
    case.setup([(OUTER0, outer_registers(0.9)[OUTER0]), (OUTER1, outer_registers(1.1)[OUTER1]),
                (CLIP, 620)], loop_from=4)
    case.write(CONTROL, control(iterations=3, **fields), loop_from=4)
    case.ungate()
    case.add_symbols(1, frame_start=False)
    case.request(1)

    # third frame starts at a symbol boundary, cutting the second short
    case.gate()
    fields = dict(pattern=7, miso=0, ace=1, l1ace=1, tr=1)
    case.write(CONTROL, control(iterations=3, **fields), mapper_from=case.here())
    case.ungate()
    case.add_symbols(1)
    case.waitpass(4, "sym", 0, 0)
    case.write(CONTROL, control(iterations=2, **fields), loop_from=5)
    case.setup([(CLIP, 300), (ACE_REG, gain_register(255, 3000)), (L1ACE_REG, gain_register(255, 4095)),
                (TR_REG, gain_register(255, 3000))], loop_from=5)
    case.request(1)

    case.waitall()
    case.read(STATUS, 0x01)
    iterations = [1, 2, 2, 2, 3, 2]
    for symbol in range(len(case.segment.symbols)):
        case.full(symbol, "out", iterations[symbol])
    case.full(4, "sym", 0)
    case.full(5, "sym", 0)
    final_counters(case, 6, 3)

    # Back-to-back transfers, each request raised half a reg_clk cycle after reg_ack fell.
    # The core's acknowledge of the last transfer is then still in the synchronizer, and a
    # front end that loaded and launched before it fell would return stale read data.
    case.emit("master", "fast")
    value = 0x5A5
    for _ in range(3):
        for address, (_, mask) in sorted(REGISTERS_CASE_MAP.items()):
            if not mask or address == CONTROL:
                continue
            value = (value * 29 + 0x3C7) & 0xFFFFFFF
            case.write(address, value, mapper_from=case.here(), loop_from=len(case.segment.symbols))
            case.read(ID, model.ID_VALUE)
            case.read(address, value & mask)
            case.read(SYMBOLS, 6)
    case.emit("master", "normal")

    # BIST registers of release 1.5, after every earlier line: reset values, all ones written
    # to each and keys that differ in bits 27:0 start nothing, so BIST_STATUS stays zero even
    # though CONTROL.enable is set and a start request would be refused
    for address, reset in sorted(model.BIST_REGISTERS.items()):
        case.read(address, reset)
    for address in sorted(model.BIST_REGISTERS):
        case.write(address, 0xFFFFFFFF)
        case.read(address, 0)
        if address != model.BIST_STATUS:
            case.read(model.BIST_STATUS, 0)
    for key in (0x0FFFFFFF, model.BIST_KEY ^ 0x1, model.BIST_KEY ^ 0x08000000, model.BIST_KEY >> 4, 0):
        case.write(model.BIST_START, key)
        case.read(model.BIST_STATUS, 0)
    case.read(model.BIST_FIRST, 0)

    # a memory test in the design's own runs: refused with CONTROL.enable set, then run
    # with it clear, and the datapath idle after it
    case.write(model.BIST_START, model.BIST_KEY)
    case.read(model.BIST_STATUS, 0x8)
    case.write(CONTROL, control(enable=0, iterations=2, **fields))
    case.read(STATUS, 0x01)
    case.emit("biststart", model.BIST_CYCLES, 0)
    case.read(model.BIST_STATUS, 0x1)
    case.read(STATUS, 0)
    case.emit("bistwait", 2000)
    case.read(model.BIST_STATUS, 0x2)
    case.read(model.BIST_FIRST, 0)
    case.read(STATUS, 0)
    case.read(SYMBOLS, 6)
    return case


def case_reset_core():
    case = Case("reset_core", "core reset in each loop phase, front-end reset in mid-traffic", 6,
                DEFAULT_PROFILE, rotation=0)
    case.reset("both")
    phases = [("sym", 0, 3000), ("time", 0, 2500), ("corr", 0, 1200), ("out", 1, 5000)]
    for number, (kind, iteration, bin_index) in enumerate(phases):
        case.new_segment(junk=7)
        program(case, control(pattern=3, iterations=1), 1)
        case.request(2)
        case.add_frame(symbols=1)
        case.full(0, "sym", 0)
        if kind != "sym":
            case.full(0, "res", 0)
        if kind == "out":
            case.full(0, "out", 1)
        if number:
            case.waitpass(0, "sym", 0, 0)
            case.emit("dropped")
        case.waitpass(0, kind, iteration, bin_index)
        case.reset("core")
    # More cells before the frame start than a symbol holds, so that a kept one would show.
    # Halfway through them the mapper must still be waiting for the frame start.
    case.new_segment(junk=3500)
    program(case, control(pattern=3, iterations=1), 1)
    case.gate()
    case.read(STATUS, 0x0, 0xFF)
    case.read(FRAMES, 0)
    case.ungate()
    for _ in range(3500):
        case.add_cell(case.segment.source.junk())
    case.request(3)
    case.add_frame()
    case.waitpass(0, "sym", 0, 100)
    case.emit("dropped")
    for delay in range(0, 300, 23):
        case.emit("xreset", "reg", RESET_NS, delay * 1000, f"{FRAME:03x}", f"{1:08x}", f"{1:08x}")
    case.waitpass(1, "res", 0, 6000)
    case.emit("xreset", "reg", RESET_NS, 37000, f"{FRAME:03x}", f"{1:08x}", f"{1:08x}")
    for symbol in range(3):
        case.full(symbol, "out", 1)
    case.waitall()
    final_counters(case, 3, 1)
    return case


def case_reset_transfer():
    case = Case("reset_transfer", "resets at minimum length in each cycle of a register transfer", 7,
                DEFAULT_PROFILE)
    case.reset("both")
    case.new_segment()
    case.read(ID, model.ID_VALUE)
    value = 0x100
    for mode in ("reg", "core", "both"):
        for delay in range(0, 360, 5):
            value = (value * 37 + 11) & 0xFFF or 1
            case.emit("xreset", mode, RESET_NS, delay * 1000, f"{CLIP:03x}", f"{value:08x}", "00000000")
    case.reset("both")
    case.new_segment(junk=2)
    program(case, control(pattern=0, iterations=1, miso=1), 1)
    case.request(3)
    case.add_frame()
    for symbol in range(3):
        case.full(symbol, "sym", 0)
        case.full(symbol, "out", 1)
    case.waitall()
    final_counters(case, 3, 1)
    case.request(20)
    case.read(STATUS, 0xF1)
    return case


def case_windows():
    case = Case("windows", "windows, strays, a time restart, frame boundaries", 8, DEFAULT_PROFILE)
    case.reset("both")
    case.new_segment(junk=6)
    fields = dict(pattern=4)
    program(case, control(iterations=2, **fields), 1)
    case.emit("stray", "time", 5, 1)
    case.emit("stray", "corr", 3, 0)
    case.emit("cycles", 50)
    case.emit("dropped")
    case.write(DROPPED, 0)
    case.read(DROPPED, 0)
    case.pace(20000, 11)

    # frame of three symbols, then a longer one
    case.add_frame()
    case.gate(wait=False)

    # symbol 0: strays on both channels, restarts in both windows
    case.waitpass(0, "sym", 0, 2000)
    case.emit("stray", "time", 40, 1)
    case.restart("time", 0, 0, 3000)
    case.waitpass(0, "time", 0, 1000)
    case.emit("stray", "corr", 25, 1)
    case.waitpass(0, "sym", 1, 10)
    case.write(CONTROL, control(iterations=1, **fields), loop_from=1)
    case.emit("stray", "time", 1, 0)
    case.waitgate()
    case.write(FRAME, 2, mapper_from=case.here())
    case.ungate()
    case.waitdone(0)
    case.emit("dropped")

    # a frame that wraps without a frame start, then one that starts inside a symbol
    case.add_frame()
    case.add_symbols(1, frame_start=False, stop_after_cells=1500)
    case.gate()
    case.write(FRAME, 1, mapper_from=case.here())
    case.ungate()
    case.add_frame()
    for symbol, entry in enumerate(case.segment.symbols):
        if entry.frame_flag:
            case.full(symbol, "out", 2 if symbol == 0 else 1)
    case.full(0, "res", 0)
    case.full(0, "sym", 1)
    case.waitall()
    case.read(SYMBOLS, len(case.segment.symbols))
    case.readset(FRAMES, [3, 4])
    case.emit("dropped")
    return case


def restart_bin(cells, settings, rotation, low, high):
    """First even bin whose twelve predecessors hold at least three moving cells."""
    residues = [model.clip(cell[0], cell[1], settings.level) for cell in cells]
    moves = [model.project(cell, residues[(target + rotation) % model.FFT_SIZE], settings) != list(cell)
             for target, cell in enumerate(cells)]
    for candidate in range(low, high, 2):
        if sum(moves[candidate - 12:candidate]) >= 3 and moves[candidate - 1]:
            return candidate
    raise ValueError("no restart position with moving cells")


def case_restarts():
    case = Case("restarts", "correction passes restarted inside their window", 10, DEFAULT_PROFILE)
    case.reset("both")
    case.new_segment(junk=4)
    program(case, control(pattern=2, iterations=2, ace=1, l1ace=1, tr=1), 1, level=420)
    case.request(2)
    case.add_symbols(2)

    # positions where a restart changes the result, taken from the model
    positions = {}
    for index, iterations in ((0, (0, 1)), (1, (0,))):
        settings = case.loop_settings(case.segment, index)
        cells = [list(cell) for cell in case.segment.symbols[index].bins]
        for iteration in range(settings.iterations):
            residues = [model.clip(cell[0], cell[1], settings.level) for cell in cells]
            position = None
            if iteration in iterations:
                position = restart_bin(cells, settings, case.rotation, 1000 + 2500 * iteration + 1000 * index,
                                       model.FFT_SIZE)
                positions[(index, iteration)] = position
            model.project_pass(cells, residues, settings, case.rotation, position)

    for (index, iteration), position in sorted(positions.items()):
        case.comment(f"symbol {index}, iteration {iteration}: correction pass restarted at bin {position}")
        if index == 1:
            case.waitpass(index, "sym", iteration, 1000)
            case.restart("time", index, iteration, 5000)
        case.waitpass(index, "res", iteration, 8000)
        case.restart("corr", index, iteration, position)
        case.waitpass(index, "corr", iteration, 0)
    for symbol in range(2):
        case.full(symbol, "sym", 1)
        case.full(symbol, "out", 2)
    case.waitall()
    final_counters(case, 2, 1)
    return case


def forced_residue(value_i, value_q, level):
    """Residue of the clipper steps 3 to 8 with the threshold of step 2 skipped."""
    power = value_i * value_i + value_q * value_q
    if power == 0:
        return 0, 0, 4096
    even = (power.bit_length() - 1) & ~1
    index = power >> (even - 4) if even >= 4 else power << (4 - even)
    scale = min((level * model.CLIP_ROM[index]) >> (2 + even // 2), 4096)
    gain = 4096 - scale
    return min(-((value_i * gain) >> 12), 2047), min(-((value_q * gain) >> 12), 2047), scale


def lane_counts(bins, test):
    """Bins of each lane (even, odd) for which test(I, Q) holds."""
    counts = [0, 0]
    for target, (value_i, value_q, _) in enumerate(bins):
        if test(value_i, value_q):
            counts[target % 2] += 1
    return counts


def case_clipper():
    # Samples on the threshold power L*L of the levels 896 and 640, where the root table gives
    # a scale of 4095, so that a sample wrongly taken as clipped leaves a residue of 1.
    # Full-scale samples at level 1 take the residue limit of 2,047.
    threshold = [(-896, 0), (0, -896), (896, 0), (0, 896), (-640, 0), (0, -640), (-512, -384),
                 (-384, -512), (512, -384), (-384, 512), (384, -512), (-512, 384)]
    full_scale = [(-2048, -2048), (-2048, 600), (600, -2048), (-2048, -1000), (-1000, -2048)]
    profile = {"l1_cells": (400, 400), "l1_bpsk": 0, "dummy": 0.03, "rotated": 0.2,
               "crafted": (0.12, threshold + full_scale)}
    case = Case("clipper", "clip level 0, samples on the threshold, residue limit, idle buffers", 11,
                profile)
    case.reset("both")
    case.new_segment(junk=3)
    levels = [0, 896, 1, 640]
    program(case, control(pattern=5, miso=1, iterations=1), 2, level=levels[0])
    case.request(1)
    case.add_frame()

    # no symbol starts without a request, however long both buffers wait
    case.waitdone(0)
    case.emit("cycles", 20000)
    case.read(STATUS, 0x0D)
    for symbol in range(1, 4):
        case.setup([(CLIP, levels[symbol])], loop_from=symbol)
        case.request(1)
        case.waitpass(symbol, "sym", 0, 0)

    # words inside the open windows of symbol 3 before their passes start are dropped and counted
    case.waitpass(3, "sym", 0, model.FFT_SIZE - 2)
    case.emit("cycles", 50)
    case.emit("stray", "time", 5, 0)
    case.waitpass(3, "res", 0, model.FFT_SIZE - 2)
    case.emit("cycles", 50)
    case.emit("stray", "corr", 7, 0)
    for symbol in range(4):
        case.full(symbol, "res", 0)
        case.full(symbol, "out", 1)

    # each symbol must hold the samples that it is about in both lanes
    symbols = case.segment.symbols
    for symbol in (1, 3):
        level = levels[symbol]
        counts = lane_counts(symbols[symbol].bins, lambda i, q, level=level: i * i + q * q == level * level
                             and forced_residue(i, q, level)[:2] != (0, 0))
        assert min(counts) >= 20, f"symbol {symbol}: {counts} samples on the threshold"
    for axis in (0, 1):
        counts = lane_counts(symbols[2].bins, lambda i, q, axis=axis: (i, q)[axis] == -2048
                             and forced_residue(i, q, 1)[2] == 1)
        assert min(counts) >= 5, f"{counts} samples at the residue limit"
    assert any(value for cell in symbols[0].bins[1::2] for value in cell[:2])

    # PP6 leaves an odd number of cells in an odd symbol, the last one unpaired in group 2
    for symbol in (2, 3):
        layout = model.cached_layout(symbols[symbol].settings, symbol)
        positions = [k for k, entry in enumerate(layout) if entry[0] == "cell"]
        assert len(positions) % 2 == symbol % 2 and layout[positions[-1] + 1][0] != "cell"
    case.waitall()
    final_counters(case, 4, 1)
    return case


FRAME_START_CELL = {"i": 362, "q": -362, "kind": model.KIND_DATA, "const": model.QPSK, "rotated": 0,
                    "frame_start": 1}
DROPPED_LIMIT = 0xFFFF
BACKLOG_LIMIT = 0x3FFF    # second words that a backlog of 14 bits holds


def case_counters():
    case = Case("counters", "DROPPED saturation, FRAMES wrap, a frame of 18 symbols", 12, DEFAULT_PROFILE)
    case.reset("both")
    case.new_segment()
    case.gate(wait=False)
    program(case, control(pattern=7, miso=1, iterations=1), 16)

    # Strays on both buses at once for more cycles than a backlog of second words of 14 bits
    # would hold, then on one bus up to the limit and past it
    single, both = 40000, 20000
    assert both > BACKLOG_LIMIT
    case.emit("stray", "time", single, 0)
    case.emit("stray", "corr", both, 0)
    case.emit("cycles", single + both + 100)
    case.emit("dropped")
    case.emit("stray", "time", DROPPED_LIMIT - single - both, 0)
    case.emit("cycles", DROPPED_LIMIT - single - both + 100)
    case.read(DROPPED, DROPPED_LIMIT)
    case.emit("stray", "corr", 300, 0)
    case.emit("cycles", 400)
    case.read(DROPPED, DROPPED_LIMIT)
    case.emit("dropped")
    case.write(DROPPED, 0)
    case.read(DROPPED, 0)
    case.emit("stray", "time", 3, 1)
    case.emit("cycles", 50)
    case.emit("dropped")

    # FRAMES wraps after 65,536 cells with cell_frame_start, each of which abandons the
    # symbol that the one before began. They come in two halves, since the walk to the
    # first cell of a normal-mode P2 symbol takes about ten cycles, and the bench waits at
    # most 600,000 cycles for a gate.
    case.add_repeated([FRAME_START_CELL], 0x8000)
    case.gate()
    case.add_repeated([FRAME_START_CELL], 0x7FFF)
    case.gate()
    case.read(FRAMES, 0xFFFF)
    case.read(STATUS, 0x1, 0xF)
    case.add_cell(FRAME_START_CELL)
    case.gate()
    case.read(FRAMES, 0)
    case.write(CONTROL, control(pattern=7, miso=1, extended=1, iterations=1), mapper_from=len(case.segment.cells))

    # PP8 repeats its scattered pilots every 16 symbols, so 16 data symbols take every phase.
    # A first symbol of the next frame follows without a frame start.
    case.request(15)
    total = case.frame_cells()
    block = case.data_block(509)
    case.add_cell(case.segment.source.cell(0, 0, True))
    case.gate()
    case.read(FRAMES, 1)
    case.ungate()
    case.add_repeated(block, total - 1)
    case.add_repeated(block, model.cell_positions(case.segment.symbols[0].settings, 0))
    case.waitdone(3)
    case.request(4)
    symbols = len(case.segment.symbols)
    assert symbols == 19 and case.segment.symbols[-1].frame_flag
    for symbol in (17, 18):
        case.full(symbol, "out", 1)
    case.waitall()
    final_counters(case, symbols, [1, 2])
    return case


def case_drop_backlog():
    # Double drops for longer than a backlog of 14 bits holds, which the design once lost
    case = Case("drop_backlog", "both inbound buses drop for 20,000 cycles in a row", 14, DEFAULT_PROFILE)
    case.reset("both")
    case.new_segment()
    case.gate(wait=False)
    program(case, control(pattern=0, iterations=1), 1)
    case.emit("stray", "time", 20000, 0)
    case.emit("stray", "corr", 20000, 0)
    case.emit("cycles", 20000 + BACKLOG_LIMIT + 4000)
    case.emit("dropped")
    return case


def case_longest_frame():
    case = Case("longest_frame", "a frame of 257 symbols, SYMBOLS preloaded to wrap inside it", 13,
                DEFAULT_PROFILE)
    case.emit("watchdog", 10_000_000)
    case.reset("both")
    case.new_segment()
    case.gate(wait=False)
    program(case, control(pattern=3, miso=1, iterations=1), 255)

    # SYMBOLS is preloaded so that the 200th output pass wraps it
    wrap = 200
    case.emit("preload", "symbols", 0x10000 - wrap)
    case.read(SYMBOLS, 0x10000 - wrap)
    case.ungate()
    total = case.frame_cells()
    block = case.data_block(509)
    case.add_cell(case.segment.source.cell(0, 0, True))
    case.add_repeated(block, total - 1)
    case.add_repeated(block, model.cell_positions(case.segment.symbols[0].settings, 0))
    symbols = len(case.segment.symbols)
    assert symbols == 258 and case.segment.symbols[-1].frame_flag

    # one request per output pass keeps the pending count under its limit of 15
    case.request(14)
    for symbol in range(symbols - 14):
        case.waitdone(symbol)
        if symbol in (wrap - 2, wrap - 1):
            case.read(SYMBOLS, (0x10000 - wrap + symbol + 1) & 0xFFFF)
        case.request(1)
    for symbol in (256, 257):
        case.full(symbol, "out", 1)
    case.waitall()
    final_counters(case, symbols - wrap, [1, 2])
    return case


def case_xcheck():
    case = Case("xcheck", "short four-state run with one symbol", 9, DEFAULT_PROFILE)
    case.reset("both")
    case.new_segment(junk=3)
    case.read(ID, model.ID_VALUE)
    program(case, control(pattern=0, iterations=1), 1)
    case.request(1)
    case.add_symbols(1, stop_after_cells=200)
    case.emit("stray", "time", 4, 1)
    case.emit("cycles", 100)
    case.emit("dropped")
    case.read(STATUS, 0x1, 0x1)
    case.waitall()
    final_counters(case, 1, 1)
    return case


RUNS = [case_workload, case_patterns_low, case_patterns_high, case_l1ace, case_registers,
        case_reset_core, case_reset_transfer, case_windows, case_restarts, case_clipper, case_xcheck,
        case_counters, case_longest_frame, case_drop_backlog]


def main():
    parser = argparse.ArgumentParser(description="Write the testbench vector files.")
    parser.add_argument("--out", type=Path, default=CASES)
    parser.add_argument("runs", nargs="*")
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)
    total = 0
    for builder in RUNS:
        case = builder()
        if arguments.runs and case.name not in arguments.runs:
            continue
        path = arguments.out / f"{case.name}.txt"
        path.write_text(case.text())
        size = path.stat().st_size
        total += size
        # a correction restart drops a different number of bins at one lane
        if any(segment.corr_restarts for segment in case.segments):
            lanes1 = arguments.out / f"{case.name}_lanes1.txt"
            lanes1.write_text(case.text(lanes=1))
            total += lanes1.stat().st_size
        print(f"{path.name:24s} {size:>9d} bytes  {sum(len(s.symbols) for s in case.segments):3d} symbols")
    print(f"{'total':24s} {total:>9d} bytes")
    for name, (count, whole) in TALLY.items():
        label = {"extended": "ACE and L1-ACE cells moved", "tones": "reserved tones moved",
                 "clipped": "non-zero first-iteration samples clipped"}[name]
        print(f"{label:42s} {count:>8d} of {whole:>8d} ({100 * count / max(whole, 1):.0f}%)")
    if total > SIZE_LIMIT:
        sys.exit(f"vector files exceed {SIZE_LIMIT} bytes")


if __name__ == "__main__":
    main()
