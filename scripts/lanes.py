#!/usr/bin/env python3
# ----------------------------------------------------------------
# lanes.py
# Runs lanes of commands side by side
# ----------------------------------------------------------------

"""Each lane is a list of shell commands run in order, the next even
after one fails. At most --jobs lanes run at a time, in the order
given. Each lane writes one log, printed whole when the lane ends. The
exit status is 0 only when every command of every lane exited with 0.

    lanes.py --logs DIR --jobs N --lane NAME CMD [CMD ...] --lane NAME CMD ...
"""

import argparse
import shlex
import subprocess
import sys
import time
from pathlib import Path


def parse(argv):
    parser = argparse.ArgumentParser(description="Run lanes of commands side by side")
    parser.add_argument("--logs", required=True, type=Path)
    parser.add_argument("--jobs", required=True, type=int)
    parser.add_argument("--lane", action="append", nargs="+", metavar=("NAME", "CMD"), required=True)
    args = parser.parse_args(argv)
    if args.jobs < 1:
        parser.error("--jobs must be 1 or more")
    names = [lane[0] for lane in args.lane]
    if len(set(names)) != len(names):
        parser.error("lane names must differ")
    for lane in args.lane:
        if len(lane) < 2:
            parser.error(f"lane {lane[0]} has no command")
    return args


def lane_script(commands, status_file):
    # One shell per lane: each command's exit status and time go to the status file.
    lines = ["set -u"]
    for index, command in enumerate(commands):
        lines.append("echo " + shlex.quote(">>> " + command))
        lines.append("start=$(date +%s)")
        lines.append(f"( {command} )")
        lines.append("status=$?")
        lines.append(f"echo \"{index} $status $(( $(date +%s) - start ))\" >> {shlex.quote(str(status_file))}")
    return "\n".join(lines) + "\n"


def main(argv):
    args = parse(argv)
    args.logs.mkdir(parents=True, exist_ok=True)
    waiting = list(args.lane)
    running = {}
    results = {}
    start = time.time()

    while waiting or running:
        while waiting and len(running) < args.jobs:
            name, *commands = waiting.pop(0)
            log = args.logs / f"{name}.log"
            status_file = args.logs / f"{name}.status"
            status_file.write_text("")
            handle = open(log, "w")
            process = subprocess.Popen(["bash", "-c", lane_script(commands, status_file)],
                                       stdout=handle, stderr=subprocess.STDOUT)
            running[name] = (process, handle, log, status_file, commands, time.time())
        time.sleep(1)
        for name in [name for name, entry in running.items() if entry[0].poll() is not None]:
            process, handle, log, status_file, commands, began = running.pop(name)
            handle.close()
            seen = {}
            for line in status_file.read_text().splitlines():
                index, status, seconds = line.split()
                seen[int(index)] = (int(status), int(seconds))
            outcome = []
            for index, command in enumerate(commands):
                # A command with no status line did not finish: the lane died under it.
                status, seconds = seen.get(index, (None, 0))
                outcome.append((command, status, seconds))
            results[name] = (outcome, time.time() - began)
            print(f"==== lane {name}: {log}", flush=True)
            sys.stdout.write(log.read_text(errors="replace"))
            sys.stdout.flush()

    failed = 0
    print(f"==== lanes: {len(results)} in {time.time() - start:.0f} s")
    for name, _ in [(lane[0], None) for lane in args.lane]:
        outcome, seconds = results[name]
        for command, status, command_seconds in outcome:
            if status != 0:
                failed += 1
            verdict = "pass" if status == 0 else ("not finished" if status is None else f"FAIL ({status})")
            print(f"  {name:<14} {command_seconds:>6} s  {verdict:<14} {command}")
    print(f"lanes: {failed} of {sum(len(lane) - 1 for lane in args.lane)} commands failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
