#!/usr/bin/env python3
# ----------------------------------------------------------------
# access_check.py
# Simulated SRAM accesses against the census
# ----------------------------------------------------------------

import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

FAULTS = ("unattributed", "lost", "mismatched", "iteration", "unnumbered")
REQUESTS = ("mapper_write", "stream_read", "stream_final_read", "projector_read", "projector_write")
SCOREBOARD = ("fills", "restarts", "resets", "changes", "reads", "writes", "unwritten_reads", "unwritten_writes")

# exit status
PASSED = 0
DIFFERENT = 1
NOT_RUN = 2


class NotRun(Exception):
    pass


def count_line(path, number, words):
    if len(words) != 5:
        raise NotRun(f"{path}:{number}: unparsed line: {' '.join(words)}")
    try:
        segment, symbol, reads, writes = int(words[0]), int(words[1]), int(words[3]), int(words[4])
    except ValueError:
        raise NotRun(f"{path}:{number}: unparsed line: {' '.join(words)}") from None
    return (segment, symbol, words[2]), (reads, writes)


def read_census(path):
    if not path.is_file():
        raise NotRun(f"no census file {path}")
    rows = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        key, counts = count_line(path, number, words)
        if key in rows:
            raise NotRun(f"{path}:{number}: second row for {key}")
        rows[key] = counts
    if not rows:
        raise NotRun(f"no rows in {path}")
    return rows


def pair(path, number, words):
    if len(words) != 3:
        raise NotRun(f"{path}:{number}: unparsed line: {' '.join(words)}")
    try:
        return int(words[1]), int(words[2])
    except ValueError:
        raise NotRun(f"{path}:{number}: unparsed line: {' '.join(words)}") from None


def named(path, number, words, names):
    values = {}
    for word in words[1:]:
        name, _, value = word.partition("=")
        if name not in names or not value.isdigit():
            raise NotRun(f"{path}:{number}: unparsed line: {' '.join(words)}")
        values[name] = int(value)
    if set(values) != set(names):
        raise NotRun(f"{path}:{number}: expected {', '.join(names)}")
    return values


def read_counts(path):
    if not path.is_file():
        raise NotRun(f"no count file {path}")
    rows = {}
    totals = {}
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if ended:
            raise NotRun(f"{path}:{number}: line after end")
        head = words[0]
        if head == "end":
            ended = True
        elif head == "lanes" and len(words) == 2 and words[1] in ("1", "2"):
            totals["lanes"] = int(words[1])
        elif head in ("pins", "attributed", "outside", "bist"):
            totals[head] = pair(path, number, words)
        elif head == "requests":
            totals[head] = named(path, number, words, REQUESTS)
        elif head == "faults":
            totals[head] = named(path, number, words, FAULTS)
        elif head == "scoreboard":
            totals[head] = named(path, number, words, SCOREBOARD)
        else:
            key, counts = count_line(path, number, words)
            if key in rows:
                raise NotRun(f"{path}:{number}: second row for {key}")
            rows[key] = counts
    missing = {"lanes", "pins", "attributed", "outside", "bist", "requests", "faults", "scoreboard"} - set(totals)
    if not ended:
        raise NotRun(f"{path} ends before its end line")
    if missing:
        raise NotRun(f"{path} has no {', '.join(sorted(missing))} line")
    return rows, totals


def check_log(path, bench=True):
    """The log's scoreboard misses; a planted copy may fail the bench, so bench=False skips its verdict."""
    if not path.is_file():
        raise NotRun(f"no simulation log {path}")
    lines = [line for line in path.read_text().splitlines() if not line.startswith("- ")]
    board = [line for line in lines if line.startswith("SCOREBOARD")]
    lines = [line for line in lines if not line.startswith("SCOREBOARD")]
    if bench and (not lines or lines[-1] != "BENCH PASS" or any("BENCH FAIL" in line for line in lines)):
        failure = next((line for line in lines if "BENCH FAIL" in line), lines[-1] if lines else "empty log")
        raise NotRun(f"simulation did not pass: {failure}")
    for line in lines:
        if "ACCESS FAIL" in line:
            raise NotRun(line)
    if not any(line.startswith("SCOREBOARD: ") for line in board):
        raise NotRun(f"no scoreboard summary in {path}")
    return [line for line in board if line.startswith("SCOREBOARD MISS: ")]


def check_case(name, cases, lanes):
    """The census models the case that the testbench plays."""
    sys.path.insert(0, str(ROOT / "model"))
    import make_cases
    import make_closing_cases

    builder = getattr(make_cases, f"case_{name}", None) or getattr(make_closing_cases, f"case_{name}", None)
    if builder is None:
        raise NotRun(f"no case {name} in the model")
    played = cases / f"{name}_lanes1.txt" if lanes == 1 else cases / f"{name}.txt"
    if not played.is_file():
        played = cases / f"{name}.txt"
    if not played.is_file():
        raise NotRun(f"no case file {played}")
    if builder().text(lanes=lanes) != played.read_text():
        raise NotRun(f"{played} is not the case that the model builds; regenerate the cases")


def scoreboard(totals, misses):
    """Every pass read and projector write met a word that the mapper wrote since the fill started."""
    board = totals["scoreboard"]
    requests = totals["requests"]
    print(f"scoreboard: {board['fills']} fills, {board['restarts']} restarted, {board['resets']} ended by a reset, "
          f"{board['changes']} changes of written size; {board['reads']} reads and {board['writes']} projector writes checked, "
          f"{board['unwritten_reads']} and {board['unwritten_writes']} of unwritten words")
    problems = []
    requested = requests["stream_read"] + requests["stream_final_read"] + requests["projector_read"]
    if board["reads"] != requested:
        problems.append(f"scoreboard checked {board['reads']} reads of {requested} requested")
    if board["writes"] != requests["projector_write"]:
        problems.append(f"scoreboard checked {board['writes']} projector writes of {requests['projector_write']}")
    if requests["mapper_write"] and not board["fills"]:
        problems.append(f"no fill start seen for {requests['mapper_write']} mapper writes")
    unwritten = board["unwritten_reads"] + board["unwritten_writes"]
    if unwritten:
        problems.append(f"scoreboard: {board['unwritten_reads']} reads and {board['unwritten_writes']} projector "
                        f"writes of words not written since their buffer's fill started")
        problems.extend(line.replace("SCOREBOARD MISS: ", "scoreboard: ") for line in misses)
        if not misses:
            problems.append("scoreboard: the log shows none of the misses")
    elif misses:
        problems.append(f"scoreboard: {len(misses)} misses in the log, none in the count file")
    for text in problems:
        print(f"FAIL {text}")
    return problems


def pass_order(name):
    if name == "fill":
        return (0, 0)
    if name == "out":
        return (9, 0)
    for order, prefix in ((1, "sym"), (2, "corr")):
        if name.startswith(prefix) and name[len(prefix):].isdigit():
            return (int(name[len(prefix):]) + 1, order)
    return (10, name)


def compare(census, rows, totals, lanes, misses):
    passed = 0
    failed = 0

    if scoreboard(totals, misses):
        failed += 1
    else:
        passed += 1

    # pins against requests
    problems = []
    if totals["lanes"] != lanes:
        problems.append(f"count file is of {totals['lanes']} lanes, expected {lanes}")
    if totals["pins"] != totals["attributed"]:
        problems.append(f"pin accesses (reads, writes) {totals['pins']}, attributed {totals['attributed']}")
    for name, value in totals["faults"].items():
        if value:
            problems.append(f"{value} {name} accesses")
    symbol_reads = sum(reads for reads, _ in rows.values())
    symbol_writes = sum(writes for _, writes in rows.values())
    outside = totals["outside"]
    bist = totals["bist"]
    if (symbol_reads + outside[0] + bist[0], symbol_writes + outside[1] + bist[1]) != totals["attributed"]:
        problems.append(f"symbol rows ({symbol_reads}, {symbol_writes}) with outside {outside} and memory test "
                        f"{bist} do not add up to the attributed {totals['attributed']}")
    if outside != (0, 0):
        problems.append(f"accesses outside every symbol (reads, writes) {outside}")
    for text in problems:
        print(f"FAIL {text}")
    if problems:
        failed += 1
    else:
        passed += 1
    print(f"pins: {totals['pins'][0]} reads, {totals['pins'][1]} writes; attributed {totals['attributed'][0]}, "
          f"{totals['attributed'][1]}; memory test {bist[0]}, {bist[1]}")
    print("requests: " + ", ".join(f"{name} {value}" for name, value in totals["requests"].items()))

    # rows
    for key in sorted(set(census) | set(rows), key=lambda k: (k[0], k[1], pass_order(k[2]))):
        label = f"segment {key[0]} symbol {key[1]} {key[2]}"
        if key not in rows:
            print(f"FAIL {label}: in the census, not simulated")
            failed += 1
        elif key not in census:
            print(f"FAIL {label}: simulated, not in the census")
            failed += 1
        elif rows[key] != census[key]:
            (reads, writes), (census_reads, census_writes) = rows[key], census[key]
            print(f"FAIL {label}: reads {reads}, census {census_reads} ({reads - census_reads:+d}); "
                  f"writes {writes}, census {census_writes} ({writes - census_writes:+d})")
            failed += 1
        else:
            passed += 1
    return passed, failed


def means(census, rows):
    symbols = {(k[0], k[1]) for k in census}
    names = sorted({k[2] for k in census} | {k[2] for k in rows}, key=pass_order)
    print(f"per symbol over {len(symbols)} symbols:")
    print(f"  {'pass':6s} {'reads':>9s} {'census':>9s} {'writes':>9s} {'census':>9s}")
    for name in names:
        simulated = [v for k, v in rows.items() if k[2] == name]
        modelled = [v for k, v in census.items() if k[2] == name]
        values = [sum(v[i] for v in group) / max(len(symbols), 1) for group in (simulated, modelled) for i in (0, 1)]
        print(f"  {name:6s} {values[0]:9.1f} {values[2]:9.1f} {values[1]:9.1f} {values[3]:9.1f}")
    for title, group in (("simulated", rows), ("census", census)):
        reads = sum(v[0] for k, v in group.items() if (k[0], k[1]) in symbols)
        writes = sum(v[1] for k, v in group.items() if (k[0], k[1]) in symbols)
        print(f"  all accesses, {title}: {(reads + writes) / max(len(symbols), 1):.1f} a symbol "
              f"({reads / max(len(symbols), 1):.1f} reads, {writes / max(len(symbols), 1):.1f} writes)")


def main():
    parser = argparse.ArgumentParser(description="Compare simulated SRAM accesses with the census")
    parser.add_argument("--census", type=Path, help="counts written by sram_census.py --counts")
    parser.add_argument("--counts", type=Path, required=True, help="counts written by the access monitor")
    parser.add_argument("--log", type=Path, required=True, help="log of the simulation")
    parser.add_argument("--lanes", type=int, choices=(1, 2), required=True)
    parser.add_argument("--case", help="check that the census's case is the case file played")
    parser.add_argument("--cases", type=Path, default=ROOT / "tests" / "cases")
    parser.add_argument("--scoreboard", action="store_true", help="check the written-word scoreboard alone")
    parser.add_argument("--planted", action="store_true", help="with --scoreboard, a run that may fail the bench")
    args = parser.parse_args()
    if not args.scoreboard and args.census is None:
        parser.error("--census is required unless --scoreboard is given")
    if args.planted and not args.scoreboard:
        parser.error("--planted needs --scoreboard")

    try:
        misses = check_log(args.log, bench=not args.planted)
        rows, totals = read_counts(args.counts)
        if args.scoreboard and totals["lanes"] != args.lanes:
            raise NotRun(f"count file is of {totals['lanes']} lanes, expected {args.lanes}")
        if not args.scoreboard:
            census = read_census(args.census)
            if args.case:
                check_case(args.case, args.cases, args.lanes)
    except NotRun as error:
        print(f"access_check: cannot run: {error}")
        print("0 passed, 1 failed")
        return NOT_RUN

    if args.scoreboard:
        failed = 1 if scoreboard(totals, misses) else 0
        print(f"access_check: scoreboard {'PASS' if failed == 0 else 'FAIL'}")
        print(f"{1 - failed} passed, {failed} failed")
        return PASSED if failed == 0 else DIFFERENT

    passed, failed = compare(census, rows, totals, args.lanes, misses)
    means(census, rows)
    print(f"access_check: {'PASS' if failed == 0 else 'FAIL'}")
    print(f"{passed} passed, {failed} failed")
    return PASSED if failed == 0 else DIFFERENT


if __name__ == "__main__":
    sys.exit(main())
