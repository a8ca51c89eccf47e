#!/usr/bin/env python3
# ----------------------------------------------------------------
# equivalence.py
# eqcheck job of a netlist against the RTL
# ----------------------------------------------------------------

import argparse
import os
import re
import shutil
import subprocess
import sys


def run(command, cwd=None):
    print("+ " + " ".join(command), flush=True)
    return subprocess.call(command, cwd=cwd)


def drop_ports(text, top, ports):
    # The removed outputs stay as wires, so that their drivers still read.
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, flags=re.S)
    if not header:
        raise ValueError(f"no module {top} in the netlist")
    names = header.group(1)
    for port in ports:
        names, count = re.subn(r"(,\s*)?\b" + re.escape(port) + r"\b(\s*,)?",
                               lambda match: "," if match.group(1) and match.group(2) else "", names, count=1)
        if not count:
            raise ValueError(f"port {port} is not in the header of {top}")
        text, count = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;",
                              lambda match: f"wire{match.group(1) or ''} {port};", text, count=1)
        if not count:
            raise ValueError(f"no output declaration of {port}")
    return text[:header.start(1)] + names + text[header.end(1):]


# A rename must find its pattern, so that a stale one shows.
def rename(text, rules):
    for rule in rules:
        pattern, _, replacement = rule.partition("=")
        text, count = re.subn(pattern, replacement, text)
        if not count:
            raise ValueError(f"the rename {rule} matches nothing in the golden netlist")
        print(f"equivalence: {count} names renamed by {rule}")
    return text


def main():
    parser = argparse.ArgumentParser(description="Prove a netlist equal to the RTL with eqcheck.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hints", help="stages folder of the synthesis run")
    parser.add_argument("--golden-netlist",
                        help="compare against this netlist of the RTL, register by register, in place of the RTL")
    parser.add_argument("--work", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], help="NAME=0|1")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--golden-rename", action="append", default=[], metavar="PATTERN=NAME",
                        help="renames registers of the golden netlist (a regular expression and its replacement)")
    parser.add_argument("--gates-as-enables", action="store_true",
                        help="clock gates of the netlist may stand for load enables of the RTL")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--budget", type=int, default=3600, help="wall-clock budget in seconds")
    parser.add_argument("--synthesis", default="gatesyn")
    parser.add_argument("--checker", default="eqcheck")
    options = parser.parse_args()

    # eqcheck refuses paths through symbolic links and inputs in its own
    # working folder, so it runs in the real folder with inputs one below.
    work = os.path.realpath(options.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)

    reference = [options.synthesis, "ref", "--top", options.top, "-o", os.path.join(inputs, "ref.v"),
                 "--findings", os.path.join(work, "findings.txt")]
    for liberty in options.liberty:
        reference += ["--lib", os.path.realpath(liberty)]
    for port in options.remove_port:
        reference += ["--remove-port", port]
    reference += [os.path.realpath(path) for path in options.rtl]
    if run(reference) != 0:
        print("equivalence: FAIL the reference could not be written", file=sys.stderr)
        return 4

    # The reference still gives the macros' boxes when a netlist is the golden.
    netlists = [(options.netlist, "net.v")]
    if options.golden_netlist:
        netlists.append((options.golden_netlist, "golden.v"))
    for path, name in netlists:
        try:
            with open(path) as handle:
                text = handle.read()
            text = drop_ports(text, options.top, options.remove_port)
            if name == "golden.v":
                text = rename(text, options.golden_rename)
        except (OSError, ValueError, re.error) as error:
            print(f"equivalence: FAIL {error}", file=sys.stderr)
            return 4
        with open(os.path.join(inputs, name), "w") as handle:
            handle.write(text)
    golden = "in/golden.v" if options.golden_netlist else "in/ref.v"

    constants = ", ".join(item.replace("=", ": ") for item in options.constant)
    job = [
        "input_paths:",
        f"  - ['{golden}', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: {options.top}",
        f"verilog_design2_top: {options.top}",
        "liberty_files: [" + ", ".join(f"'{os.path.realpath(path)}'" for path in options.liberty) + "]",
    ]
    if options.golden_netlist:
        job += ["mode: strict", "registers: paired"]
    else:
        job += ["mode: replace", "golden_x: free", "coarse_cells: true"]
    job += [
        "clock: [" + ", ".join(options.clock) + "]",
        # Two asynchronous clocks: glitches and crossings are left to the
        # crossing check of sign-off.
        "control_rule: off",
        f"threads: {options.threads}",
        f"budget_wall_s: {options.budget}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    if constants:
        job.append("constants: {" + constants + "}")
    if options.gates_as_enables:
        job.append("clock_gates: as_enables")
    if options.hints:
        job.append(f"hints: ['{os.path.realpath(options.hints)}']")
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")

    status = run([options.checker, "--config", "job.yaml"], cwd=work)
    verdict = "PASS" if status == 0 else f"FAIL (exit {status})"
    against = options.golden_netlist or "the RTL"
    print(f"equivalence: {verdict} {options.netlist} against {against}")
    return 0 if status == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
