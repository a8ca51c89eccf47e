#!/usr/bin/env python3
# ----------------------------------------------------------------
# count_check.py
# Mapper counts and written words, null-phase timing
# ----------------------------------------------------------------

import argparse
import re
import subprocess
import sys
from pathlib import Path

sys.dont_write_bytecode = True

ROOT = Path(__file__).resolve().parent.parent

# exit status
PASSED = 0
DIFFERENT = 1
NOT_RUN = 2

# ----------------------------------------------------------------
# Figures of the standard
# ----------------------------------------------------------------

# Typed from the DVB-T2 standard's tables, not from the generator. Pattern
# code: (Dx, Dy) and C_DATA as (normal, normal with TR, extended, extended with TR).
PATTERNS = {
    0: (3, 4),
    1: (6, 2),
    2: (6, 4),
    3: (12, 2),
    4: (12, 4),
    5: (24, 2),
    6: (24, 4),
    7: (6, 16),
}

C_DATA = {
    0: (6208, 6136, 6296, 6224),
    1: (6214, 6142, 6298, 6226),
    2: (6494, 6422, 6584, 6512),
    3: (6498, 6426, 6588, 6516),
    4: (6634, 6562, 6728, 6656),
    6: (6698, 6626, 6788, 6716),
    7: (6698, 6626, 6788, 6716),
}

# PP6 has no 8K set in the standard. These are the specification's figures,
# by even and odd symbol index l.
C_DATA_PP6_SPECIFICATION = {
    (0, 0): (6674, 6673),
    (0, 1): (6602, 6601),
    (1, 0): (6768, 6767),
    (1, 1): (6696, 6695),
}

C_P2 = 4398
TONES = 72
P2_SYMBOLS = 2

# Cell positions N_FC of the frame closing symbol, (normal, extended), 72
# fewer with TR. They follow the DVB-T2 standard, ETSI EN 302 755, sections
# on frame closing pilots and on tone reservation, as the public
# implementation (GNU Radio's gr-dtv DVB-T2 pilot generator) builds them,
# and were typed apart from the generator and the model without a check
# against the standard's text. Active and unmodulated cells (C_FC and the
# rest) count alike, because the block does not tell them apart. PP6 and
# PP8 never close.
N_FC = {
    0: (4544, 4608),
    1: (5680, 5760),
    2: (5680, 5760),
    3: (6248, 6336),
    4: (6248, 6336),
    6: (6532, 6624),
}

# null words per symbol, by carrier mode
NULL_WORDS = {0: 687, 1: 639}

# Cycles from the last write of a symbol to its fill_done pulse beyond one
# per null word, measured on the release 1.7 mapper. With MISO group 2 the
# last write can be a word parked for its pair (1702, 1703, 1704, 1727) instead
# of the word of K_max, in the same cycle.
NULL_GAP_EXTRA = 2

# word differences listed per configuration
WORD_ROWS = 3

# ----------------------------------------------------------------
# Draws
# ----------------------------------------------------------------


def miso_of(pattern, extended, tr):
    return (pattern + extended + tr) % 2


def closing_draw():
    """Every pattern, mode and TR setting with CLOSING set. The last symbol
    l is 3 or 4, so that MISO group 2 meets both parities of l in each mode,
    and two frames have their only data symbol close (data symbols 0 and 1)."""
    configs = []
    for pattern in range(8):
        for extended in (0, 1):
            for tr in (0, 1):
                data_symbols = 2 if (pattern // 2 + extended) % 2 else 3
                configs.append((pattern, extended, tr, miso_of(pattern, extended, tr), data_symbols, 1))
    configs.append((0, 0, 1, miso_of(0, 0, 1), 0, 1))
    configs.append((4, 1, 1, miso_of(4, 1, 1), 1, 1))
    return configs


def draw(name):
    if name == "closing":
        return closing_draw()
    if name == "full":
        keys = [(pattern, extended, tr) for pattern in range(8) for extended in (0, 1) for tr in (0, 1)]
    else:
        keys = [(6, 0, 1), (6, 1, 1), (7, 0, 1), (7, 1, 1), (0, 0, 0)]
    return [(pattern, extended, tr, miso_of(pattern, extended, tr), PATTERNS[pattern][1], 0)
            for pattern, extended, tr in keys]


def frame_length(data_symbols):
    return P2_SYMBOLS + max(data_symbols, 1)


def closing_symbol(entry):
    """l of the frame's closing symbol, None where the frame does not close."""
    pattern, _, _, _, data_symbols, closing = entry
    if closing and pattern in N_FC:
        return frame_length(data_symbols) - 1
    return None


def label(pattern, extended, tr, miso):
    mode = "extended" if extended else "normal"
    return f"PP{pattern + 1} {mode:8} TR {'on ' if tr else 'off'} MISO group {2 if miso else 1}"


# ----------------------------------------------------------------
# Expected counts
# ----------------------------------------------------------------


def expected_counts(pattern, extended, tr, symbol, closing=None):
    tones = TONES if tr else 0
    if symbol < P2_SYMBOLS:
        return C_P2, tones
    if symbol == closing:
        return N_FC[pattern][extended] - tones, tones
    if pattern == 5:
        return C_DATA_PP6_SPECIFICATION[(extended, tr)][symbol % 2], tones
    return C_DATA[pattern][2 * extended + tr], tones


def compare(name, pattern, extended, tr, counts, closing=None):
    """Differences of per-symbol (cells, tones) against the figures."""
    problems = []
    for symbol, (cells, tones) in enumerate(counts):
        want_cells, want_tones = expected_counts(pattern, extended, tr, symbol, closing)
        if cells != want_cells:
            problems.append(f"{name} l={symbol}: {cells} cells, expected {want_cells}")
        if tones != want_tones:
            problems.append(f"{name} l={symbol}: {tones} reserved tones, expected {want_tones}")
    return problems


# ----------------------------------------------------------------
# Model
# ----------------------------------------------------------------


def load_model(folder):
    sys.path.insert(0, str(folder))
    try:
        import tarvos_model
    except Exception as error:  # noqa: BLE001
        raise RuntimeError(f"cannot import the model from {folder}: {error}") from None
    return tarvos_model


# outer levels of the testbench: QPSK, 16-QAM, 64-QAM, 256-QAM, BPSK
OUTER_LEVELS = (400, 700, 1000, 1300, 1000)


def model_registers(model, pattern, extended, tr, miso, data_symbols, closing):
    registers = model.Registers()
    control = model.CONTROL_ENABLE | (miso << 1) | (extended << 2) | (pattern << 3) | (1 << 8) | (tr << 10)
    registers.write(model.CONTROL, control)
    registers.write(model.FRAME, data_symbols)
    qpsk, qam16, qam64, qam256, bpsk = OUTER_LEVELS
    registers.write(model.OUTER0, qpsk | (qam16 << 16))
    registers.write(model.OUTER1, qam64 | (qam256 << 16))
    registers.write(model.OUTER2, bpsk)
    if closing:
        registers.write(model.CLOSING, 1)
    return registers


def model_counts(model, pattern, extended, tr, miso, data_symbols, closing):
    registers = model_registers(model, pattern, extended, tr, miso, data_symbols, closing)
    settings = model.MapperSettings(registers)
    counts = []
    for symbol in range(P2_SYMBOLS + settings.data_symbols):
        layout = model.carrier_layout(settings, symbol)
        counts.append((sum(1 for kind, _ in layout if kind == "cell"),
                       sum(1 for kind, _ in layout if kind == "reserved")))
    return counts


def signed12(value):
    value &= 0xFFF
    return value - 0x1000 if value & 0x800 else value


def source_cell(number):
    """Cell number of the testbench's stream after a reset."""
    value = (1 + 37 * number) & 0xFFF
    return {"i": signed12(value), "q": signed12(-(5 + 91 * number)), "kind": 0, "const": 1 + ((value >> 4) & 3),
            "rotated": 0, "frame_start": int(number == 0)}


def bin_value(entry):
    value_i, value_q, tag = entry
    return (value_i & 0xFFF) | ((value_q & 0xFFF) << 12) | (tag << 24)


def model_words(model, entry):
    """Per symbol of the run (frame and the next frame's l 0), the 4,096 buffer words."""
    registers = model_registers(model, *entry)
    mapper = model.Mapper()
    symbols = []
    number = 0
    while len(symbols) < frame_length(entry[4]) + 1:
        done = mapper.accept(source_cell(number), registers)
        number += 1
        if done is not None:
            symbols.append([bin_value(done.bins[2 * word]) | (bin_value(done.bins[2 * word + 1]) << 32)
                            for word in range(model.FFT_SIZE // 2)])
    return symbols


def word_problems(null, expected, records, writes):
    """Differences of the written words against the model as (l, word, text), in that order."""
    problems = []
    for symbol, (want, record) in enumerate(zip(expected, records)):
        found = {}
        for word, buffer, data in writes.get(symbol, []):
            if word in found:
                problems.append((symbol, word, f"written twice, rtl {found[word]:016x} then {data:016x}"))
            elif buffer != record["fill_buffer"]:
                problems.append((symbol, word, f"written to buffer {buffer}, symbol filled buffer "
                                               f"{record['fill_buffer']}"))
            found.setdefault(word, data)
        for word in range(len(want)):
            if word in null:
                if word in found:
                    problems.append((symbol, word, f"null word written, rtl {found[word]:016x}"))
                elif want[word]:
                    problems.append((symbol, word, f"null word not zero in the model, model {want[word]:016x}"))
            elif word not in found:
                problems.append((symbol, word, f"rtl not written, model {want[word]:016x}"))
            elif found[word] != want[word]:
                problems.append((symbol, word, f"rtl {found[word]:016x}, model {want[word]:016x}"))
    return sorted(problems, key=lambda problem: problem[:2])


# ----------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------

SYMBOL_LINE = re.compile(
    r"SYMBOL config=(\d+) pattern=(\d) extended=(\d) tr=(\d) miso=(\d) closing=(\d) l=(\d+) first=(\d) "
    r"cells=(\d+) tones=(\d+) unchanged=(\d+) words=(\d+) last_word=(\d+) gap=(\d+) fill_buffer=(\d)$")
CONFIG_LINE = re.compile(r"CONFIG config=(\d+) pattern=(\d) extended=(\d) tr=(\d) miso=(\d) data_symbols=(\d+) "
                         r"closing=(\d)$")
DONE_LINE = re.compile(r"COUNT DONE configs=(\d+)$")
WORD_LINE = re.compile(r"WORD (\d+) (\d+) (\d+) ([01]) ([0-9a-f]{16})$")


class NotRun(Exception):
    pass


def simulate(simv, configs, folder, timeout):
    folder.mkdir(parents=True, exist_ok=True)
    config_file = folder / "configs.txt"
    log_file = folder / "run.log"
    config_file.write_text("# pattern extended tr miso data_symbols closing\n"
                           + "".join(" ".join(str(value) for value in entry) + "\n" for entry in configs))
    if not Path(simv).is_file():
        raise NotRun(f"no simulator binary {simv}")
    try:
        with open(log_file, "w") as log:
            result = subprocess.run([str(simv), f"+configs={config_file}"], stdout=log, stderr=subprocess.STDOUT,
                                    timeout=timeout, check=False)
    except subprocess.TimeoutExpired:
        raise NotRun(f"simulation timed out after {timeout} s, see {log_file}") from None
    if result.returncode != 0:
        raise NotRun(f"simulation exit status {result.returncode}, see {log_file}")
    return log_file


def read_log(log_file, configs):
    """Per configuration, the list of symbol records in order, and the word writes of each
    symbol as (word, buffer, data)."""
    symbols = {index: [] for index in range(len(configs))}
    writes = {index: {} for index in range(len(configs))}
    seen_configs = []
    done = None
    for number, line in enumerate(log_file.read_text().splitlines(), 1):
        where = f"{log_file}:{number}"
        if line.startswith("COUNT ERROR"):
            raise NotRun(f"{where}: {line}")
        if line.startswith("WORD"):
            match = WORD_LINE.match(line)
            if not match:
                raise NotRun(f"{where}: unparsed line: {line}")
            index, symbol, word, buffer = (int(value) for value in match.groups()[:4])
            if index != len(seen_configs) - 1 or symbol != len(symbols[index]) or word >= 4096:
                raise NotRun(f"{where}: write outside the symbol being filled: {line}")
            writes[index].setdefault(symbol, []).append((word, buffer, int(match.group(5), 16)))
        elif line.startswith("SYMBOL"):
            match = SYMBOL_LINE.match(line)
            if not match:
                raise NotRun(f"{where}: unparsed line: {line}")
            values = [int(value) for value in match.groups()]
            index = values[0]
            if index >= len(configs) or tuple(values[1:6]) != configs[index][:4] + configs[index][5:]:
                raise NotRun(f"{where}: symbol of no configuration in the draw: {line}")
            symbols[index].append(dict(zip(
                ("l", "first", "cells", "tones", "unchanged", "words", "last_word", "gap", "fill_buffer"),
                values[6:])))
        elif line.startswith("CONFIG"):
            match = CONFIG_LINE.match(line)
            if not match:
                raise NotRun(f"{where}: unparsed line: {line}")
            values = tuple(int(value) for value in match.groups())
            if values[0] != len(seen_configs) or values[0] >= len(configs) or values[1:] != configs[values[0]]:
                raise NotRun(f"{where}: configuration out of order: {line}")
            seen_configs.append(values[0])
        elif line.startswith("COUNT"):
            match = DONE_LINE.match(line)
            if not match:
                raise NotRun(f"{where}: unparsed line: {line}")
            done = int(match.group(1))
    if done is None:
        raise NotRun(f"{log_file}: no COUNT DONE line")
    if done != len(configs) or len(seen_configs) != len(configs):
        raise NotRun(f"{log_file}: {done} configurations run, {len(configs)} in the draw")

    # l = 0 .. data_symbols + 1, then the first symbol of the next frame
    for index, entry in enumerate(configs):
        records = symbols[index]
        frame = frame_length(entry[4])
        if [record["l"] for record in records] != list(range(frame + 1)):
            raise NotRun(f"{log_file}: configuration {index} has symbols {[r['l'] for r in records]}, "
                         f"expected 0 to {frame}")
    return symbols, writes


def rtl_problems(name, configs_entry, records):
    pattern, extended, tr, _, data_symbols, _ = configs_entry
    frame = frame_length(data_symbols)
    counts = [(record["cells"], record["tones"]) for record in records[:frame]]
    problems = compare(name, pattern, extended, tr, counts, closing_symbol(configs_entry))
    wrap = records[frame]
    problems += compare(f"{name} next frame", pattern, extended, tr, [(wrap["cells"], wrap["tones"])])
    for record in records:
        want_first = int(record["l"] in (0, frame))
        if record["first"] != want_first:
            problems.append(f"{name} symbol {record['l']}: fill_frame_first {record['first']}, expected {want_first}")
    return problems


def null_problems(name, extended, records):
    problems = []
    want_gap = NULL_WORDS[extended] + NULL_GAP_EXTRA
    for record in records:
        if record["gap"] != want_gap:
            problems.append(f"{name} symbol {record['l']}: gap {record['gap']} cycles, "
                            f"expected {NULL_WORDS[extended]} + {NULL_GAP_EXTRA}")
    return problems


# ----------------------------------------------------------------
# Main
# ----------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Mapper cell and tone counts against the standard, written "
                                                 "words against the model, and the null-phase timing")
    parser.add_argument("--simv", required=True, help="count testbench binary")
    parser.add_argument("--dir", required=True, type=Path, help="folder of the configurations and the log")
    parser.add_argument("--check", choices=("counts", "null"), default="counts")
    parser.add_argument("--draw", choices=("full", "short", "closing"), default="full")
    parser.add_argument("--model", type=Path, default=ROOT / "model", help="folder of tarvos_model.py")
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()

    title = "count check" if arguments.check == "counts" else "null-timing check"
    if arguments.draw == "closing":
        title = f"closing {title}"
    configs = draw(arguments.draw)
    try:
        model = load_model(arguments.model) if arguments.check == "counts" else None
        log_file = simulate(arguments.simv, configs, arguments.dir, arguments.timeout)
        symbols, writes = read_log(log_file, configs)
    except (NotRun, RuntimeError, OSError) as error:
        print(f"{title}: FAIL (not run: {error})")
        return NOT_RUN

    problems = []
    model_failed = 0
    rtl_failed = 0
    words_failed = 0
    for index, entry in enumerate(configs):
        pattern, extended, tr, miso, data_symbols, closing = entry
        name = label(pattern, extended, tr, miso)
        records = symbols[index]
        source = " (PP6: specification's figures)" if pattern == 5 else ""
        if arguments.check == "counts":
            try:
                counts = model_counts(model, pattern, extended, tr, miso, data_symbols, closing)
                expected = model_words(model, entry)
                null = model.null_words(extended)
            except Exception as error:  # noqa: BLE001
                print(f"{title}: FAIL (not run: model error in {name}: {error})")
                return NOT_RUN
            last = frame_length(data_symbols) - 1
            found_model = compare(f"{name} model", pattern, extended, tr, counts, closing_symbol(entry))
            if len(counts) != last + 1:
                found_model.append(f"{name} model: {len(counts)} symbols in the frame, expected {last + 1}")
            found_rtl = rtl_problems(f"{name} RTL", entry, records)
            found_words = word_problems(null, expected, records, writes[index])
            model_failed += bool(found_model)
            rtl_failed += bool(found_rtl)
            words_failed += bool(found_words)
            where = ""
            if closing and found_words:
                differing = sorted({symbol for symbol, _, _ in found_words})
                where = " in l=" + "/".join(str(symbol) for symbol in differing)
            if found_words:
                symbol, word, text = found_words[0]
                words = (f"words: FAIL ({len(found_words)} differences{where}, first difference: symbol l={symbol}, "
                         f"word {word}, {text})")
            else:
                written = sum(len(entries) for entries in writes[index].values())
                words = f"words: PASS ({written} words in {len(records)} symbols)"
            verdicts = f"model {'FAIL' if found_model else 'pass'}, RTL {'FAIL' if found_rtl else 'pass'}"
            if closing:
                # last symbol of the frame in the model, the RTL and the figures
                closes = closing_symbol(entry) is not None
                figure = "N_FC" if closes else "PP6 specification" if pattern == 5 else "C_DATA"
                want_cells, want_tones = expected_counts(pattern, extended, tr, last, closing_symbol(entry))
                model_last = "/".join(str(value) for value in counts[last]) if last < len(counts) else "none"
                symbol_name = f"closing l={last}" if closes else f"last l={last}, no closing"
                print(f"{name}, {symbol_name}: cells/tones model {model_last}, "
                      f"RTL {records[last]['cells']}/{records[last]['tones']}, {figure} {want_cells}/{want_tones}; "
                      f"{verdicts} in l 0 to {last} and the next frame's l 0; {words}")
            else:
                print(f"{name}: {verdicts}, l 0 to {last} and the next frame's l 0{source}; {words}")
            problems += found_model + found_rtl
            problems += [f"{name} words l={symbol}: word {word}, {text}"
                         for symbol, word, text in found_words[:WORD_ROWS]]
        else:
            found = null_problems(name, extended, records)
            rtl_failed += bool(found)
            gaps = sorted({record["gap"] for record in records})
            last_words = sorted({record["last_word"] for record in records})
            print(f"{name}: {'FAIL' if found else 'pass'}, gap {'/'.join(str(gap) for gap in gaps)} cycles "
                  f"in {len(records)} symbols, expected {NULL_WORDS[extended]} + {NULL_GAP_EXTRA}, "
                  f"last write to word {'/'.join(str(word) for word in last_words)}")
            problems += found

    for problem in problems[:40]:
        print(f"  {problem}")
    if len(problems) > 40:
        print(f"  and {len(problems) - 40} more differences")

    total = len(configs)
    symbol_count = sum(len(records) for records in symbols.values())
    if problems:
        if arguments.check == "counts":
            print(f"{title}: FAIL (model {model_failed} and RTL {rtl_failed} of {total} configurations differ "
                  f"in counts, {words_failed} in words)")
        else:
            print(f"{title}: FAIL ({rtl_failed} of {total} configurations differ)")
        return DIFFERENT
    if arguments.check == "counts":
        word_count = sum(len(entries) for config in writes.values() for entries in config.values())
        print(f"{title}: PASS ({total} configurations, {symbol_count} symbols, {word_count} words)")
    else:
        print(f"{title}: PASS ({total} configurations, {symbol_count} symbols)")
    return PASSED


if __name__ == "__main__":
    sys.exit(main())
