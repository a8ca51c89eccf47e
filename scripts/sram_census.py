#!/usr/bin/env python3
# ----------------------------------------------------------------
# sram_census.py
# SRAM accesses of each symbol of a case, by pass and class, from the model
# ----------------------------------------------------------------
#
# Every access of release 1.6 is counted: the mapper writes all 4,096
# words, each iteration reads every word in its symbol pass and reads and
# writes every word in its correction pass, and the output pass reads
# every word. Each access is put in the first class that it meets:
#
#   null       the word holds two bins that no carrier uses (both halves
#              null in the symbol's carrier mode), whatever the data
#   zero       a correction-pass word whose two corrections are zero
#   unchanged  a correction-pass write that writes the word back as read
#   needed     every other access
#
# With --counts the script also writes the counts of each symbol and
# pass that a design skipping the first three classes makes, in the
# format that scripts/access_check.py compares with a simulation.

import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "scripts"))

import make_cases  # noqa: E402
import make_closing_cases  # noqa: E402
import tarvos_model as model  # noqa: E402
from sram_power import clock_energies  # noqa: E402

WORDS = model.FFT_SIZE // 2
UNCHANGED_BY_CLASS = {}   # unchanged writes by the cell classes of the word


def correction_pass(cells, residues, settings, rotation, null):
    """Classes of the reads and writes of one correction pass at two lanes, in place."""
    reads = {"null": 0, "zero": 0, "needed": 0}
    writes = {"null": 0, "zero": 0, "unchanged": 0, "needed": 0}
    for word in range(WORDS):
        targets = (2 * word, 2 * word + 1)
        corrections = [residues[(target + rotation) % model.FFT_SIZE] for target in targets]
        old = [list(cells[target]) for target in targets]
        new = [model.project(cells[target], correction, settings)
               for target, correction in zip(targets, corrections)]
        for target, value in zip(targets, new):
            cells[target] = value
        if word in null:
            assert new == old, f"null word {word} changed"
            reads["null"] += 1
            writes["null"] += 1
        elif all(c == (0, 0) or list(c) == [0, 0] for c in corrections):
            assert new == old, f"word {word} changed by a zero correction"
            reads["zero"] += 1
            writes["zero"] += 1
        elif [list(v) for v in new] == old:
            reads["needed"] += 1
            writes["unchanged"] += 1
            kinds = {("unchanged", "ACE", "L1-ACE", "TR")[cell[2] & 3] for cell in old}
            key = "TR" if "TR" in kinds else "ACE or L1-ACE" if kinds & {"ACE", "L1-ACE"} else "class unchanged only"
            UNCHANGED_BY_CLASS[key] = UNCHANGED_BY_CLASS.get(key, 0) + 1
        else:
            reads["needed"] += 1
            writes["needed"] += 1
    return reads, writes


def census(case):
    """Per symbol: list of (pass, kind, {class: count})."""
    symbols = []
    for segment in case.segments:
        for index, symbol in enumerate(segment.symbols):
            settings = case.loop_settings(segment, index)
            assert not segment.corr_restarts.get(index), "census of restarted passes not modelled"
            null = model.null_words(symbol.settings.extended)
            rows = [("fill", "write", {"null": len(null), "needed": WORDS - len(null)})]
            cells = [list(cell) for cell in symbol.bins]
            for iteration in range(settings.iterations):
                rows.append((f"sym{iteration}", "read", {"null": len(null), "needed": WORDS - len(null)}))
                fill = segment.time_fill.get(index)
                samples = [c[:2] if (c[0] or c[1]) or fill is None else fill for c in cells]
                residues = [model.clip(i, q, settings.level) for i, q in samples]
                reads, writes = correction_pass(cells, residues, settings, case.rotation, null)
                rows.append((f"corr{iteration}", "read", reads))
                rows.append((f"corr{iteration}", "write", writes))
            rows.append(("out", "read", {"null": len(null), "needed": WORDS - len(null)}))
            symbols.append((segment.number, index, symbol.settings.extended, settings.iterations, rows))
    return symbols


def main():
    parser = argparse.ArgumentParser(description="SRAM access census of a case from the model")
    parser.add_argument("--case", default="workload", help="case function of model/make_cases.py or model/make_closing_cases.py")
    parser.add_argument("--liberty", required=True, help="SRAM Liberty of the power corner")
    parser.add_argument("--cycles", type=int, required=True, help="cycles per symbol on the workload")
    parser.add_argument("--period", type=float, required=True, help="clock period in ns")
    parser.add_argument("--counts", help="write the counts that skipping design makes here")
    args = parser.parse_args()

    builder = (getattr(make_cases, f"case_{args.case}", None)
               or getattr(make_closing_cases, f"case_{args.case}", None))
    if builder is None:
        sys.exit(f"sram_census: FAIL, no case {args.case}")
    symbols = census(builder())
    if not symbols:
        sys.exit("sram_census: FAIL, the case builds no symbol")

    states = clock_energies(args.liberty, "A_CLK")
    energy = {}
    for condition, value in states.items():
        levels = {term.strip().lstrip("!"): not term.strip().startswith("!") for term in condition.split("&")}
        if levels == {"A_MEN": True, "A_WEN": True, "A_REN": False}:
            energy["write"] = value
        elif levels == {"A_MEN": True, "A_WEN": False, "A_REN": True}:
            energy["read"] = value
    if set(energy) != {"read", "write"}:
        sys.exit(f"sram_census: FAIL, write and read energies of A_CLK not found in {args.liberty}")
    print(f"energy per access (A_CLK, Liberty): write {energy['write']:.2f} pJ, read {energy['read']:.2f} pJ")
    classes = ("null", "zero", "unchanged", "needed")
    totals = {(kind, name): 0 for kind in energy for name in classes}
    passes = {}
    for _, _, _, _, rows in symbols:
        for name, kind, counts in rows:
            for cls, count in counts.items():
                totals[(kind, cls)] += count
                passes.setdefault((name, kind), {c: 0 for c in classes})[cls] += count

    count = len(symbols)
    print(f"case {args.case}: {count} symbols, carrier modes "
          f"{sorted({'extended' if s[2] else 'normal' for s in symbols})}, iterations {sorted({s[3] for s in symbols})}")
    print(f"{'pass':8s} {'kind':6s} " + " ".join(f"{c:>10s}" for c in classes) + f" {'all':>8s}  (words per symbol)")
    for (name, kind), counts in passes.items():
        print(f"{name:8s} {kind:6s} " + " ".join(f"{counts[c] / count:10.1f}" for c in classes)
              + f" {sum(counts.values()) / count:8.1f}")
    seconds = args.cycles * args.period * 1e-9
    all_energy = sum(totals[(k, c)] * energy[k] for k in energy for c in classes) / count
    print(f"{'all':15s} " + " ".join(f"{sum(totals[(k, c)] for k in energy) / count:10.1f}" for c in classes))
    print(f"energy per symbol {all_energy / 1e6:.3f} uJ; at {args.cycles} cycles of {args.period} ns: "
          f"{all_energy / 1e9 / seconds:.3f} mW")
    for cls in classes[:-1]:
        saved = sum(totals[(k, cls)] * energy[k] for k in energy) / count
        print(f"skipping {cls:9s} saves {saved / 1e6:.3f} uJ per symbol, {saved / 1e9 / seconds:.3f} mW "
              f"({100 * saved / all_energy:.1f}%)")
    for key, words in sorted(UNCHANGED_BY_CLASS.items()):
        print(f"  unchanged writes of words with {key}: {words / count:.1f} per symbol")
    kept = sum(totals[(k, "needed")] * energy[k] for k in energy) / count
    null_kept = all_energy - sum(totals[(k, "null")] * energy[k] for k in energy) / count
    print(f"left with all three skipped: {kept / 1e9 / seconds:.3f} mW; "
          f"with only the data-independent class (null) skipped: {null_kept / 1e9 / seconds:.3f} mW")

    if args.counts:
        lines = ["# Generated by scripts/sram_census.py: SRAM accesses per symbol and pass with the",
                 "# null, zero and unchanged classes skipped; segment symbol pass reads writes"]
        for segment, index, _, _, rows in symbols:
            made = {}
            for name, kind, counts in rows:
                made.setdefault(name, {"read": 0, "write": 0})[kind] += counts["needed"]
            for name, counts in made.items():
                lines.append(f"{segment} {index} {name} {counts['read']} {counts['write']}")
        Path(args.counts).write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
